rtl/mlsd_clock_gate.sv
rtl/mlsd_sample_store.sv
rtl/mlsd_branch_metrics.sv
rtl/mlsd_acs.sv
rtl/mlsd_survivors.sv
rtl/mlsd_readout.sv
rtl/mlsd_engine.sv
rtl/mlsd_tile.sv
rtl/mlsd_synchronizer.sv
rtl/mlsd_reset_synchronizer.sv
rtl/mlsd_scheduler.sv
rtl/mlsd_sample_spine.sv
rtl/mlsd_decision_tree.sv
rtl/mlsd_output_stage.sv
rtl/mlsd_adaptation.sv
rtl/mlsd_core_registers.sv
rtl/mlsd_ahb_slave.sv
rtl/mlsd.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
model/mlsd_model.sv
tb/mlsd_channel.sv
tb/mlsd_tb.sv
