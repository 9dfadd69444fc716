# Every supply pin of a placed database is on a supply net
#   openroad -exit scripts/check_supply.tcl   (CHECK_DATABASE=path.odb)

read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]

set checked 0
set open_pins {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        incr checked
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}

set count [llength $open_pins]
if {$checked == 0} {
    puts "FAIL supply_pins: no supply pin found in $::env(CHECK_DATABASE)"
    exit 1
}
if {$count > 0} {
    puts "FAIL supply_pins: $count of $checked supply pins on no supply net, first [lrange $open_pins 0 4]"
    exit 1
}
puts "PASS supply_pins: $checked supply pins, all on supply nets"
