read_db $::env(EXTRACT_NAME).odb
source flow/extract.tcl
write_extracted $::env(EXTRACT_NAME) {slow typ fast}
