# A tte layout with every standard cell turned to its SLVT twin, which the cell mix must report
read_db $::env(FINAL_DB)
set database [ord::get_db]

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {![regsub {_(L|R)$} [$master getName] {_SL} name]} continue
    set twin [$database findMaster $name]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
puts "$swapped cells turned to SLVT"
if {$swapped == 0} {
    puts "no cell could be turned"
    exit 1
}

file mkdir [file dirname $::env(CASE_DB)]
write_db $::env(CASE_DB)
