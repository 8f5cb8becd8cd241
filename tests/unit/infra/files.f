rtl/ecr_pkg.sv
sim/cells/asap7_cells.sv
sim/cells/ecr_infra_cells.sv
rtl/ecr_sync.sv
rtl/ecr_reset_sync.sv
rtl/ecr_clock_gate.sv
rtl/ecr_clock_mux.sv
rtl/ecr_clock_ctrl.sv
rtl/ecr_apb_core_side.sv
rtl/ecr_apb_regs.sv
rtl/ecr_tap.sv
rtl/ecr_mbist_ctrl.sv
tests/unit/infra/tb_clock_ctrl.sv
tests/unit/infra/tb_apb_regs.sv
tests/unit/infra/tb_tap_mbist.sv
tests/unit/infra/tb_reset_sync.sv
tests/unit/infra/tb_infra.sv
