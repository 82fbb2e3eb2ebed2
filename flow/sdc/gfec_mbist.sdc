# MBIST runs on the functional clocks, pins and crossings, with test_mode low.
source [file join [file dirname [info script]] gfec_func.sdc]
