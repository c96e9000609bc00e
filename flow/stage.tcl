# Run one stage: open the stage before it, run its steps, save it. A step
# that writes the stage's database itself sets stage_written.
source flow/setup.tcl
source flow/summary.tcl
open_stage $::env(FLOW_FROM)
foreach step $::env(FLOW_STEPS) {
  source flow/$step.tcl
}
if {![info exists stage_written]} {
  write_db $build_dir/$::env(FLOW_TO).odb
  write_def $build_dir/$::env(FLOW_TO).def
}
