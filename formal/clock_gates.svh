  // every clock gate of the design, counted in the proof's script

  clock_gate_check u_check_spill_beat (
    .clk         (clk),
    .enable      (u_design.u_spill_packer.u_beat_gate.enable),
    .test_enable (u_design.u_spill_packer.u_beat_gate.test_enable),
    .gated_clk   (u_design.u_spill_packer.u_beat_gate.gated_clk)
  );

  clock_gate_check u_check_spill_buffer0 (
    .clk         (clk),
    .enable      (u_design.u_spill_packer.g_buffer[0].u_buffer_gate.enable),
    .test_enable (u_design.u_spill_packer.g_buffer[0].u_buffer_gate.test_enable),
    .gated_clk   (u_design.u_spill_packer.g_buffer[0].u_buffer_gate.gated_clk)
  );

  clock_gate_check u_check_spill_buffer1 (
    .clk         (clk),
    .enable      (u_design.u_spill_packer.g_buffer[1].u_buffer_gate.enable),
    .test_enable (u_design.u_spill_packer.g_buffer[1].u_buffer_gate.test_enable),
    .gated_clk   (u_design.u_spill_packer.g_buffer[1].u_buffer_gate.gated_clk)
  );

  clock_gate_check u_check_spill_buffer2 (
    .clk         (clk),
    .enable      (u_design.u_spill_packer.g_buffer[2].u_buffer_gate.enable),
    .test_enable (u_design.u_spill_packer.g_buffer[2].u_buffer_gate.test_enable),
    .gated_clk   (u_design.u_spill_packer.g_buffer[2].u_buffer_gate.gated_clk)
  );

  clock_gate_check u_check_fill_buffer0 (
    .clk         (clk),
    .enable      (u_design.u_fill_packer.g_buffer[0].u_buffer_gate.enable),
    .test_enable (u_design.u_fill_packer.g_buffer[0].u_buffer_gate.test_enable),
    .gated_clk   (u_design.u_fill_packer.g_buffer[0].u_buffer_gate.gated_clk)
  );

  clock_gate_check u_check_fill_buffer1 (
    .clk         (clk),
    .enable      (u_design.u_fill_packer.g_buffer[1].u_buffer_gate.enable),
    .test_enable (u_design.u_fill_packer.g_buffer[1].u_buffer_gate.test_enable),
    .gated_clk   (u_design.u_fill_packer.g_buffer[1].u_buffer_gate.gated_clk)
  );

  clock_gate_check u_check_fill_buffer2 (
    .clk         (clk),
    .enable      (u_design.u_fill_packer.g_buffer[2].u_buffer_gate.enable),
    .test_enable (u_design.u_fill_packer.g_buffer[2].u_buffer_gate.test_enable),
    .gated_clk   (u_design.u_fill_packer.g_buffer[2].u_buffer_gate.gated_clk)
  );

  clock_gate_check u_check_fill_port (
    .clk         (clk),
    .enable      (u_design.u_fill_packer.u_port_gate.enable),
    .test_enable (u_design.u_fill_packer.u_port_gate.test_enable),
    .gated_clk   (u_design.u_fill_packer.u_port_gate.gated_clk)
  );

  clock_gate_check u_check_fill_skid (
    .clk         (clk),
    .enable      (u_design.u_fill_packer.u_skid_gate.enable),
    .test_enable (u_design.u_fill_packer.u_skid_gate.test_enable),
    .gated_clk   (u_design.u_fill_packer.u_skid_gate.gated_clk)
  );

  clock_gate_check u_check_w_out (
    .clk         (clk),
    .enable      (u_design.u_axi_master.u_w_out_gate.enable),
    .test_enable (u_design.u_axi_master.u_w_out_gate.test_enable),
    .gated_clk   (u_design.u_axi_master.u_w_out_gate.gated_clk)
  );

  clock_gate_check u_check_w_skid (
    .clk         (clk),
    .enable      (u_design.u_axi_master.u_w_skid_gate.enable),
    .test_enable (u_design.u_axi_master.u_w_skid_gate.test_enable),
    .gated_clk   (u_design.u_axi_master.u_w_skid_gate.gated_clk)
  );

  clock_gate_check u_check_r_out (
    .clk         (clk),
    .enable      (u_design.u_axi_master.u_r_out_gate.enable),
    .test_enable (u_design.u_axi_master.u_r_out_gate.test_enable),
    .gated_clk   (u_design.u_axi_master.u_r_out_gate.gated_clk)
  );

  clock_gate_check u_check_r_skid (
    .clk         (clk),
    .enable      (u_design.u_axi_master.u_r_skid_gate.enable),
    .test_enable (u_design.u_axi_master.u_r_skid_gate.test_enable),
    .gated_clk   (u_design.u_axi_master.u_r_skid_gate.gated_clk)
  );

  clock_gate_check u_check_entry (
    .clk         (clk),
    .enable      (u_design.u_hazard_table.u_entry_gate.enable),
    .test_enable (u_design.u_hazard_table.u_entry_gate.test_enable),
    .gated_clk   (u_design.u_hazard_table.u_entry_gate.gated_clk)
  );
