# Constraints of one level in one mode, as the sign-off session reads them (openroad, with LEVEL, SOURCE, VIEWS,
# SIGNOFF_MODE and OUTPUT set)
set level $::env(LEVEL)
set source $::env(SOURCE)
set output $::env(OUTPUT)
set roles {slow typical fast}

# Kit and partition views at every corner, then the routed database and its parasitics
if {$level eq "m2s_port"} {
    source $::env(REPOSITORY)/flow/m2s_port/views.tcl
    read_top_liberty $::env(VIEWS) $roles
} else {
    set ::env(LEVEL_DIR) [file dirname $source]
    source $::env(REPOSITORY)/flow/common/setup.tcl
    read_views $roles
}
read_db $source.odb
source $platform/setRC.tcl
foreach role $roles {
    read_spef -corner $role $source.spef
}

# The SDC takes its mode from SIGNOFF_MODE. Its port budgets count from the registers' mean clock arrival, so the
# clocks are propagated through the extracted tree before it is read, and write_sdc names the register that it
# picked as each delay's reference pin.
set ::clock_tree_built 1
read_sdc $::env(REPOSITORY)/flow/$level/$level.sdc
write_sdc -no_timestamp $output

if {![file exists $output] || [file size $output] == 0} {
    error "handoff: $output was not written"
}
