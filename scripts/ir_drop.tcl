# Static IR drop of the tile and the top added, against the specification's 3%
#
#   tclsh scripts/ir_drop.tcl TILE_REPORT TOP_REPORT
#
# Each argument is a level's sign-off report.json.

package require json

set limit_pct 3.0

if {$argc != 2} {
    puts "FAIL ir_drop: two reports are needed, the tile's and the top's"
    exit 1
}

set total 0.0
set missing {}
set parts {}
foreach report $argv {
    if {![file exists $report]} {
        lappend missing "$report does not exist"
        continue
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    if {[catch {
        set contents [json::json2dict $text]
        set name [dict get $contents name]
        set figures [dict get $contents figures]
    } message]} {
        lappend missing "$report has no figures: $message"
        continue
    }
    if {![dict exists $figures ir_drop_pct]} {
        lappend missing "$report has no ir_drop_pct"
        continue
    }
    set drop [dict get $figures ir_drop_pct]
    lappend parts "$name [format %.2f $drop]%"
    set total [expr {$total + $drop}]
}

if {[llength $missing]} {
    puts "FAIL ir_drop: [join $missing {; }]"
    exit 1
}
if {$total > $limit_pct} {
    puts "FAIL ir_drop: [format %.2f $total]% for both levels ([join $parts {, }]), more than $limit_pct%"
    exit 1
}
puts "PASS ir_drop: [format %.2f $total]% for both levels ([join $parts {, }]), at most $limit_pct%"
