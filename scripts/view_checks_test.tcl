# Test of the view checks' rewrite (flow/m2s_port/view_checks.tcl), in tclsh: tclsh scripts/view_checks_test.tcl OUT
# It must rewrite a view whose values equal their underated figures, and refuse a value off its figure and a figure
# without an arc.
source [file dirname [info script]]/../flow/m2s_port/view_checks.tcl
source [file dirname [info script]]/expect_error.tcl
set out [lindex $argv 0]
file mkdir $out
set cases [file dirname [info script]]/../tests/cases

set plain [dict create {crd[0]} [dict create hold {rise 222.06845 fall 225.82619} setup {rise -207.18227 fall -203.49767}]]
set derated [dict create {crd[0]} [dict create hold {rise 238.90485 fall 243.02058} setup {rise -190.0 fall -186.5}]]
set failures 0

# A view that matches its figures is rewritten with the derated ones
file copy -force $cases/view_checks.lib $out/good.lib
if {[catch {rewrite_view_checks $out/good.lib $plain $derated} message]} {
    puts "test-view-checks: FAIL, the matching view was refused: $message"
    incr failures
} else {
    set channel [open $out/good.lib]
    set text [read $channel]
    close $channel
    foreach value {238.90485 243.02058 -190.00000 -186.50000} {
        if {[string first "values(\"$value\")" $text] < 0} {
            puts "test-view-checks: FAIL, $value is not in the rewritten view"
            incr failures
        }
    }
}

# A value off its underated figure
file copy -force $cases/view_checks_shifted.lib $out/shifted.lib
expect_error test-view-checks "a value 5 ps off its figure" {crd\[0\] hold fall reads 230\.826 ps in the view, 225\.826 ps} {
    rewrite_view_checks $out/shifted.lib $plain $derated
}

# A figure for an input that has no arc in the view
file copy -force $cases/view_checks.lib $out/extra.lib
set extra $derated
dict set extra unused hold rise 10.0
expect_error test-view-checks "a figure without an arc" {unused has a hold figure \(rise\) but no such arc} {
    rewrite_view_checks $out/extra.lib $plain $extra
}

if {$failures} {
    exit 1
}
puts "test-view-checks: pass"
