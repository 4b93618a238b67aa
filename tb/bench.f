+define+FUNCTIONAL
+define+BENCH_SRAM_PINS
-y rtl
+libext+.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
tb/sg13g2_lgcp_1_model.v
tb/frame_store_ref_pkg.sv
tb/sram_schedule_check.sv
tb/sram_schedule_bind.sv
tb/frame_store_tb.sv
