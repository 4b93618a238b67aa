// Schedule checker on every SRAM macro model, for the simulator's runs only

bind RM_IHPSG13_1P_256x64_c2_bm_bist sram_schedule_check u_schedule_check (
  .clock         (A_CLK),
  .memory_enable (A_MEN),
  .write_enable  (A_WEN),
  .read_enable   (A_REN)
);

bind RM_IHPSG13_1P_512x64_c2_bm_bist sram_schedule_check u_schedule_check (
  .clock         (A_CLK),
  .memory_enable (A_MEN),
  .write_enable  (A_WEN),
  .read_enable   (A_REN)
);

bind RM_IHPSG13_1P_1024x64_c2_bm_bist sram_schedule_check u_schedule_check (
  .clock         (A_CLK),
  .memory_enable (A_MEN),
  .write_enable  (A_WEN),
  .read_enable   (A_REN)
);
