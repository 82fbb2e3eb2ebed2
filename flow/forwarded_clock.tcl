# FORWARDED CLOCK AND SAMPLE
# The SAMPLE bound of adc_data allows 10 ns for the forwarded word clock's own
# delay from core_clk to its pin. With -ignore_clock_latency the report shows
# no launch clock, so that delay is the time of the input delay line less the
# input delay itself. Writes forwarded_clock_<corner>.rpt, the worst SAMPLE
# path of adc_data, and forwarded_clock_<corner>.txt, its one-line summary,
# which scripts/check_forwarded_clock.py judges.
proc report_forwarded_clock {reports corner} {
  set sample $reports/forwarded_clock_${corner}.rpt
  report_checks -path_delay max -from [get_ports adc_data*] -to [get_clocks jtag_tck] -format full -digits 3 > $sample
  set delay ""
  set slack ""
  set in [open $sample]
  foreach line [split [read $in] "\n"] {
    if {$delay eq "" && [regexp {^\s+([-0-9.]+)\s+([-0-9.]+)\s+\S+\s+input external delay} $line -> external time]} {
      set delay [expr {$time - $external}]
    }
    if {[regexp {^\s+([-0-9.]+)\s+slack} $line -> value]} {
      set slack $value
    }
  }
  close $in
  if {$delay eq "" || $slack eq ""} {
    utl::error FLW 40 "$sample: no input delay or slack on the SAMPLE path of adc_data"
  }
  set summary [open $reports/forwarded_clock_${corner}.txt w]
  puts $summary [format "%-5s adc_clk delay from core_clk %7.3f ns (allowed 10.000), SAMPLE slack %8.3f ns" \
    $corner $delay $slack]
  close $summary
}
