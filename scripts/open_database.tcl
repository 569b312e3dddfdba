# Database opening for the own checks

# Report a verdict and stop
# The calling script sets check_name (progress prefix) and check_title (verdict word) before sourcing this file.
proc finish {verdict message} {
    puts "$::check_name: $message"
    puts "$::check_title $verdict"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Read the database
if {![info exists ::env(DATABASE)]} {
    finish FAIL "set DATABASE to the .odb file to judge"
}
set database $::env(DATABASE)
if {![file exists $database]} {
    finish FAIL "missing database $database"
}
if {[catch {read_db $database} message]} {
    finish FAIL "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    finish FAIL "$database holds no block"
}
set design [$block getName]
