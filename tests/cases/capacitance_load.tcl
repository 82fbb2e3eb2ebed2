# Bad input of the capacitance check: 2 pF on one register's output net
set register [lindex [get_cells -filter "ref_name =~ sg13g2_*df*" *word_timer*phase*] 0]
if {$register eq ""} {
  error "no register of the word timer's counter found"
}
set output [lindex [get_pins -of_objects $register -filter "direction == output"] 0]
set_load 2.0 [get_nets -of_objects $output]
puts "capacitance: planted 2 pF at [get_full_name $output]"
