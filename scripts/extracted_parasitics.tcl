# EXTRACTED PARASITICS
# Sourced by the own checks with corners and spef_dir set. Slow takes the
# kit's RC rules scaled by 1.12, fast and typical the nominal rules.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef_dir/nominal.spef
adjust_rc -res_factor 1.12 -cc_factor 1.12 -gndc_factor 1.12
write_spef $spef_dir/slow.spef
foreach corner $corners {
  read_spef -corner $corner $spef_dir/[expr {$corner eq "slow" ? "slow" : "nominal"}].spef
}
