# Run one stage: open the stage before it, run its steps, save it.
source flow/setup.tcl
open_stage $::env(FLOW_FROM)
foreach step $::env(FLOW_STEPS) {
  source flow/$step.tcl
}
write_db $build_dir/$::env(FLOW_TO).odb
write_def $build_dir/$::env(FLOW_TO).def
