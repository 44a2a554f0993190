# RTL files of one level, packages first (tclsh rtl_files.tcl RTL_DIR LEVEL)

lassign $argv rtl_dir level

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

set package [file join $rtl_dir m2s_pkg.sv]
if {![file exists $package]} { error "missing $package" }
set top [file join $rtl_dir $level.sv]
if {![file exists $top]} { error "missing $top" }

set found [list $level]
set pending [list $level]
while {[llength $pending]} {
    set pending [lassign $pending module]
    set text [regsub -all {//[^\n]*} [read_text [file join $rtl_dir $module.sv]] ""]
    foreach {match name} [regexp -all -inline -line {^\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?\w+\s*(?:\[[^\]]*\]\s*)?\(} $text] {
        if {$name in $found || ![file exists [file join $rtl_dir $name.sv]]} continue
        lappend found $name
        lappend pending $name
    }
}

# Packages that the modules name
set packages [list m2s_pkg]
foreach module $found {
    foreach {match name} [regexp -all -inline {\m(\w+_pkg)::} [read_text [file join $rtl_dir $module.sv]]] {
        if {$name ni $packages && [file exists [file join $rtl_dir $name.sv]]} { lappend packages $name }
    }
}

set files {}
foreach name $packages { lappend files [file join $rtl_dir $name.sv] }
foreach module [lsort $found] { lappend files [file join $rtl_dir $module.sv] }
puts [join $files " "]
