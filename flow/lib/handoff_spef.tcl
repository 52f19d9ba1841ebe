source flow/lib/platform.tcl
source flow/$block/setup.tcl

read_layouts $macro_lefs
read_def $build/final.def

# The routed database carries no cut resistance, so the flow's own extraction leaves vias at zero ohms.
# The handed parasitics take the kit's resistance of each cut, so that a timer reading them gives sign-off's
# slack.
set tech [ord::get_db_tech]
set kit [open $platform/setRC.tcl]
set rules [read $kit]
close $kit
foreach {- name kilohms} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $rules] {
  [$tech findLayer $name] setResistance [expr {1000.0 * $kilohms}]
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
