# Usage: awk -v chain=I -v position=N -f tests/scan/cut_chain.awk CHAIN_FILE NETLIST

# VICTIM FROM THE CHAIN FILE
NR == FNR {
  if ($1 == "chain") {
    current = $2
    listed = 0
  } else if ($1 !~ /^#/ && NF == 1 && current == chain && ++listed == position) {
    victim = $1
    gsub(/\\/, "", victim)
  }
  next
}

# SCAN INPUT OF THE VICTIM
FNR == 1 && victim == "" {
  print "cut_chain: chain " chain " has no flop at position " position > "/dev/stderr"
  exit 1
}

$1 ~ /^sg13g2_/ && ($2 == victim || $2 == "\\" victim) {
  inside = 1
}

inside && /\.SCD\(/ {
  sub(/\.SCD\([^)]*\)/, ".SCD(1'b0)")
  inside = 0
  cut++
  print "cut_chain: scan input of " victim " tied low" > "/dev/stderr"
}

{ print }

END {
  if (victim != "" && cut != 1) {
    print "cut_chain: the scan input of " victim " was not found" > "/dev/stderr"
    exit 1
  }
}
