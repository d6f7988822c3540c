rtl/sce_pkg.sv
rtl/sce_sync.sv
rtl/sce_reset_sync.sv
rtl/sce_cfg_source.sv
rtl/sce_apb.sv
rtl/sce_cfg_target.sv
rtl/lane_regs.sv
rtl/sce_sweep_regs.sv
tests/link_abort/link_abort_tb.sv
