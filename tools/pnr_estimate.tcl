# laypnr's estimates foretell its extraction once they are given the
# extraction rules, which hold for every corner at once. The flow names the
# corner whose rules apply, the slow one unless the clock tuning asks for
# each corner in turn; with none named, the platform's wire values apply.
if {$flow::estimate_corner ne ""} {
  set_estimate_model forecast
  set_extraction_rules_file \
    $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$flow::corner_rc($flow::estimate_corner).calibre
} else {
  set_estimate_model openroad
}
