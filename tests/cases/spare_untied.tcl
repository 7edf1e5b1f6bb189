# Database with one spare gate taken off its tie net

read_db $::env(CHECK_GOOD_ODB)
set block [ord::get_db_block]

# Take the first input of spare_c00_nand2_0 off its tie net
set inst [$block findInst spare_c00_nand2_0]
if {$inst eq "NULL"} {
    puts "spare_untied: no spare_c00_nand2_0"
    exit 1
}
set net [[[$block findInst spare_c00_tie] findITerm L] getNet]
$net setDoNotTouch 0
$inst setDoNotTouch 0
foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        puts "spare_untied: took [[$iterm getMTerm] getName] of [$inst getName] off [$net getName]"
        break
    }
}
$net setDoNotTouch 1
$inst setDoNotTouch 1

write_db $::env(CHECK_BAD_ODB)
