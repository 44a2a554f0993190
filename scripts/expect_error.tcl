# A script that must stop with an error matching pattern; a miss counts in the caller's global failures
proc expect_error {test label pattern script} {
    global failures
    if {[catch {uplevel 1 $script} message]} {
        if {[regexp $pattern $message]} {
            puts "$test: $label refused: $message"
            return
        }
        puts "$test: FAIL, $label stopped with another error: $message"
    } else {
        puts "$test: FAIL, $label was not refused"
    }
    incr failures
}
