set ::so::volts "0.7"
set ::so::ohms [list "M8" "0.401" "V8" "6.3" "M9" "0.401"]
set ::so::sources [list [list "M9" [list "0" "0" "1600" "1600"]]]
