read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# Cut the scan input of the 100th flop of chain 3
set file [open $::env(SCAN_CHAINS)]
set lines [split [read $file] "\n"]
close $file
set start [lsearch -regexp $lines {^chain 3 }]
set victim [lindex $lines [expr {$start + 100}]]
[[$block findInst $victim] findITerm SCD] disconnect
puts "cut SCD of $victim"

write_db $::env(SCAN_BAD_DB)
