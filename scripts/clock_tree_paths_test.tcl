# Test of the top view's clock tree paths (scripts/handoff/clock_tree_paths.tcl), in tclsh:
#   tclsh scripts/clock_tree_paths_test.tcl OUT
# A view whose values are the sinks' pin arrivals gets the totals with the trees. A value that is neither and a clock
# pin without its arcs are refused.
source [file dirname [info script]]/handoff/clock_tree_paths.tcl
source [file dirname [info script]]/expect_error.tcl
set out [lindex $argv 0]
file mkdir $out
set cases [file dirname [info script]]/../tests/cases
set failures 0

# Figures of T31 at SS: {total arrival sink}
set insertion [dict create clk [dict create \
    min [dict create rise {357.26 201.16684 u_egress0/clk} fall {398.91 234.53050 u_egress1/clk}] \
    max [dict create rise {527.04 45.05705 u_ingress/clk} fall {586.41577 586.41577 u_credit_merge/drop/CLK}]]]

# The view's own values read back as written
set read [liberty_tree_paths $cases/clock_tree_paths.lib]
if {[dict get $read clk max rise] != 45.05705 || [dict get $read clk min fall] != 234.53050} {
    puts "test-clock-tree-paths: FAIL, the view's tree paths read $read"
    incr failures
}

# Pin arrivals become totals
file copy -force $cases/clock_tree_paths.lib $out/good.lib
if {[catch {rewrite_clock_tree_paths $out/good.lib $insertion} message]} {
    puts "test-clock-tree-paths: FAIL, the matching view was refused: $message"
    incr failures
} else {
    set written [liberty_tree_paths $out/good.lib]
    foreach {side edge value} {max rise 527.04 min rise 357.26 min fall 398.91 max fall 586.41577} {
        if {abs([dict get $written clk $side $edge] - $value) > 1e-6} {
            puts "test-clock-tree-paths: FAIL, $side $edge reads [dict get $written clk $side $edge], not $value"
            incr failures
        }
    }
}

# A value 5 ps off the sink's pin arrival
file copy -force $cases/clock_tree_paths_shifted.lib $out/shifted.lib
expect_error test-clock-tree-paths "a value 5 ps off" {clk max rise reads 50\.057 ps, where u_ingress/clk has 45\.057 ps} {
    rewrite_clock_tree_paths $out/shifted.lib $insertion
}

# A figure for a clock pin that has no arcs in the view
set extra $insertion
dict set extra aclk max rise {491.29 491.29 u_axi/CLK}
file copy -force $cases/clock_tree_paths.lib $out/extra.lib
expect_error test-clock-tree-paths "a clock pin without its arcs" {aclk has no max_clock_tree_path arc \(rise\)} {
    rewrite_clock_tree_paths $out/extra.lib $extra
}

if {$failures} {
    exit 1
}
