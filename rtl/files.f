rtl/swale_pkg.sv
rtl/clock_gate.sv
rtl/sync_bits.sv
rtl/clear_register.sv
rtl/reset_sync.sv
rtl/ingress.sv
rtl/async_fifo.sv
rtl/loader_transform.sv
rtl/loader.sv
rtl/store.sv
rtl/sweep_order.sv
rtl/sweep_seq.sv
rtl/lane.sv
rtl/param_root_stage.sv
rtl/param_div_stage.sv
rtl/param_rsqrt_table.sv
rtl/param_unit.sv
rtl/pencil_dot.sv
rtl/pencil_octant.sv
rtl/pencil_unit.sv
rtl/egress.sv
rtl/swale_doa.sv
