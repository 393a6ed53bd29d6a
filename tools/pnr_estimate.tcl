# laypnr's estimates foretell its extraction once they are given the
# extraction rules, which hold for every corner at once. The clock tuning
# asks for each corner's rules before that corner's estimate, and for none
# after the last, which leaves later steps on the platform's wire values.
if {$flow::estimate_corner ne ""} {
  set_estimate_model forecast
  set_extraction_rules_file \
    $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$flow::corner_rc($flow::estimate_corner).calibre
} else {
  set_estimate_model openroad
}
