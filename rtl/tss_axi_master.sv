// AXI4 master port: address and write data leave from registers at the pins
// and responses enter through registers at the pins. Every channel toward the
// packers has a skid register, so the ready seen inside is a register and the
// fabric's ready reaches only the port register's load enable. Writes use one
// ID and reads another, so responses come back in issue order.
module tss_axi_master
  import tss_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
`ifdef TSS_900
  input  logic              rst_n_port,
`endif
  input  logic              scan_en,
  input  logic              bist_active,

  input  logic              aw_valid,
  output logic              aw_ready,
  input  logic [ADDR_W-1:0] aw_addr,
  input  logic [7:0]        aw_len,

  input  logic              w_valid,
  output logic              w_ready,
  input  logic [DATA_W-1:0] w_data,
  input  logic              w_last,

  output logic              b_valid,
  output logic [1:0]        b_resp,

  input  logic              ar_valid,
  output logic              ar_ready,
  input  logic [ADDR_W-1:0] ar_addr,
  input  logic [7:0]        ar_len,

  output logic              r_valid,
  input  logic              r_ready,
  output logic [DATA_W-1:0] r_data,
  output logic [1:0]        r_resp,

  input  logic              spill_idle,
  input  logic              fill_idle,
  output logic              datapath_idle,

  output logic              m_axi_awvalid,
  input  logic              m_axi_awready,
  output logic [3:0]        m_axi_awid,
  output logic [ADDR_W-1:0] m_axi_awaddr,
  output logic [7:0]        m_axi_awlen,
  output logic [2:0]        m_axi_awsize,
  output logic [1:0]        m_axi_awburst,
  output logic [3:0]        m_axi_awcache,
  output logic [2:0]        m_axi_awprot,

  output logic              m_axi_wvalid,
  input  logic              m_axi_wready,
  output logic [DATA_W-1:0] m_axi_wdata,
  output logic [STRB_W-1:0] m_axi_wstrb,
  output logic              m_axi_wlast,

  input  logic              m_axi_bvalid,
  output logic              m_axi_bready,
  input  logic [1:0]        m_axi_bresp,

  output logic              m_axi_arvalid,
  input  logic              m_axi_arready,
  output logic [3:0]        m_axi_arid,
  output logic [ADDR_W-1:0] m_axi_araddr,
  output logic [7:0]        m_axi_arlen,
  output logic [2:0]        m_axi_arsize,
  output logic [1:0]        m_axi_arburst,
  output logic [3:0]        m_axi_arcache,
  output logic [2:0]        m_axi_arprot,

  input  logic              m_axi_rvalid,
  output logic              m_axi_rready,
  input  logic [DATA_W-1:0] m_axi_rdata,
  input  logic [1:0]        m_axi_rresp
);

  // write address
  logic              aw_out_valid_q;
  logic [ADDR_W-1:0] aw_out_addr_q;
  logic [7:0]        aw_out_len_q;
  logic              aw_skid_valid_q;
  logic [ADDR_W-1:0] aw_skid_addr_q;
  logic [7:0]        aw_skid_len_q;
  logic              aw_push;
  logic              aw_free;

  // write data
  logic              w_out_valid_q;
  logic [DATA_W-1:0] w_out_data_q;
  logic              w_out_last_q;
  logic              w_skid_valid_q;
  logic [DATA_W-1:0] w_skid_data_q;
  logic              w_skid_last_q;
  logic              w_push;
  logic              w_free;
  logic              w_out_load;
  logic              w_skid_load;
  logic              w_out_clk;
  logic              w_skid_clk;

  // read address
  logic              ar_out_valid_q;
  logic [ADDR_W-1:0] ar_out_addr_q;
  logic [7:0]        ar_out_len_q;
  logic              ar_skid_valid_q;
  logic [ADDR_W-1:0] ar_skid_addr_q;
  logic [7:0]        ar_skid_len_q;
  logic              ar_push;
  logic              ar_free;

  // read data
  logic              r_out_valid_q;
  logic [DATA_W-1:0] r_out_data_q;
  logic [1:0]        r_out_resp_q;
  logic              r_skid_valid_q;
  logic [DATA_W-1:0] r_skid_data_q;
  logic [1:0]        r_skid_resp_q;
  logic              r_push;
  logic              r_free;
  logic              r_out_load;
  logic              r_skid_load;
  logic              r_out_clk;
  logic              r_skid_clk;

  assign datapath_idle = spill_idle & fill_idle;

  // AW
`ifdef TSS_900
  assign m_axi_awvalid = aw_out_valid_q & rst_n_port & ~bist_active;
`else
  assign m_axi_awvalid = aw_out_valid_q & rst_n & ~bist_active;
`endif
  assign m_axi_awid    = AXI_WRITE_ID;
  assign m_axi_awaddr  = aw_out_addr_q;
  assign m_axi_awlen   = aw_out_len_q;
  assign m_axi_awsize  = AXI_SIZE_32B;
  assign m_axi_awburst = AXI_BURST_INCR;
  assign m_axi_awcache = AXI_CACHE;
  assign m_axi_awprot  = AXI_PROT;

  assign aw_ready = ~aw_skid_valid_q;
  assign aw_push  = aw_valid & aw_ready;
`ifdef TSS_900
  // awready comes late from the fabric. Each load is split into terms that
  // settle early and a last gate that awready joins. The early terms are kept
  // because synthesis otherwise folds awready back in ahead of the buffer
  // tree of the load. The wide registers take their reset through the load,
  // so that the load is their only late pin.
  logic aw_offer;
  logic aw_fill;
  (* keep *) logic aw_out_load_early;
  (* keep *) logic aw_out_load_taken;
  (* keep *) logic aw_skid_load_early;
  (* keep *) logic aw_skid_load_held;
  logic aw_out_load;
  logic aw_skid_load;

  assign aw_offer           = aw_out_valid_q & rst_n & ~bist_active;
  assign aw_fill            = aw_skid_valid_q | aw_push;
  assign aw_free            = ~aw_out_valid_q | (aw_offer & m_axi_awready);
  assign aw_out_load_early  = ~rst_n | (~aw_out_valid_q & aw_fill);
  assign aw_out_load_taken  = aw_offer & aw_fill;
  assign aw_out_load        = aw_out_load_early | (aw_out_load_taken & m_axi_awready);
  assign aw_skid_load_early = aw_push & aw_out_valid_q & ~aw_offer;
  assign aw_skid_load_held  = aw_push & aw_out_valid_q;
  assign aw_skid_load       = aw_skid_load_early | (aw_skid_load_held & ~m_axi_awready);
`else
  assign aw_free  = ~aw_out_valid_q | (m_axi_awvalid & m_axi_awready);
`endif

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_out_valid_q  <= 1'b0;
      aw_skid_valid_q <= 1'b0;
`ifndef TSS_900
      aw_out_addr_q   <= '0;
      aw_out_len_q    <= '0;
`endif
    end else begin
      if (aw_free) begin
        aw_out_valid_q <= aw_skid_valid_q | aw_push;
      end
      aw_skid_valid_q <= (aw_skid_valid_q | aw_push) & ~aw_free;
`ifndef TSS_900
      if (aw_free && (aw_skid_valid_q || aw_push)) begin
        aw_out_addr_q <= aw_skid_valid_q ? aw_skid_addr_q : aw_addr;
        aw_out_len_q  <= aw_skid_valid_q ? aw_skid_len_q : aw_len;
      end
`endif
    end
  end
`ifdef TSS_900

  always_ff @(posedge clk) begin
    if (aw_out_load) begin
      aw_out_addr_q <= !rst_n ? '0 : aw_skid_valid_q ? aw_skid_addr_q : aw_addr;
      aw_out_len_q  <= !rst_n ? '0 : aw_skid_valid_q ? aw_skid_len_q : aw_len;
    end
  end
`endif

  always_ff @(posedge clk) begin
`ifdef TSS_900
    if (aw_skid_load) begin
`else
    if (aw_push && !aw_free) begin
`endif
      aw_skid_addr_q <= aw_addr;
      aw_skid_len_q  <= aw_len;
    end
  end

  // W
`ifdef TSS_900
  assign m_axi_wvalid = w_out_valid_q & rst_n_port & ~bist_active;
`else
  assign m_axi_wvalid = w_out_valid_q & rst_n & ~bist_active;
`endif
  assign m_axi_wdata  = w_out_data_q;
  assign m_axi_wstrb  = '1;
  assign m_axi_wlast  = w_out_last_q;

  assign w_ready     = ~w_skid_valid_q;
  assign w_push      = w_valid & w_ready;
`ifdef TSS_900
  // wready joins the clock-gate enables at their last gate, with the early
  // terms kept apart.
  logic w_offer;
  logic w_fill;
  (* keep *) logic w_out_enable_early;
  (* keep *) logic w_out_load_taken;
  (* keep *) logic w_skid_enable_early;
  (* keep *) logic w_skid_load_held;
  logic w_out_enable;
  logic w_skid_enable;

  assign w_offer             = w_out_valid_q & rst_n & ~bist_active;
  assign w_fill              = w_skid_valid_q | w_push;
  assign w_free              = ~w_out_valid_q | (w_offer & m_axi_wready);
  assign w_out_load          = w_free & w_fill;
  assign w_skid_load         = w_push & ~w_free;
  assign w_out_enable_early  = ~rst_n | (~w_out_valid_q & w_fill);
  assign w_out_load_taken    = w_offer & w_fill;
  assign w_out_enable        = w_out_enable_early | (w_out_load_taken & m_axi_wready);
  assign w_skid_enable_early = ~rst_n | (w_push & w_out_valid_q & ~w_offer);
  assign w_skid_load_held    = w_push & w_out_valid_q;
  assign w_skid_enable       = w_skid_enable_early | (w_skid_load_held & ~m_axi_wready);

  tss_clock_gate u_w_out_gate (
    .clk         (clk),
    .enable      (w_out_enable),
    .test_enable (scan_en),
    .gated_clk   (w_out_clk)
  );

  tss_clock_gate u_w_skid_gate (
    .clk         (clk),
    .enable      (w_skid_enable),
    .test_enable (scan_en),
    .gated_clk   (w_skid_clk)
  );
`else
  assign w_free      = ~w_out_valid_q | (m_axi_wvalid & m_axi_wready);
  assign w_out_load  = w_free & (w_skid_valid_q | w_push);
  assign w_skid_load = w_push & ~w_free;

  tss_clock_gate u_w_out_gate (
    .clk         (clk),
    .enable      (w_out_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (w_out_clk)
  );

  tss_clock_gate u_w_skid_gate (
    .clk         (clk),
    .enable      (w_skid_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (w_skid_clk)
  );
`endif

  always_ff @(posedge w_out_clk) begin
    w_out_data_q <= w_skid_valid_q ? w_skid_data_q : w_data;
  end

  always_ff @(posedge w_skid_clk) begin
    w_skid_data_q <= w_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_out_valid_q  <= 1'b0;
      w_skid_valid_q <= 1'b0;
      w_out_last_q   <= 1'b0;
      w_skid_last_q  <= 1'b0;
    end else begin
      if (w_free) begin
        w_out_valid_q <= w_skid_valid_q | w_push;
      end
      w_skid_valid_q <= (w_skid_valid_q | w_push) & ~w_free;
      if (w_out_load) begin
        w_out_last_q <= w_skid_valid_q ? w_skid_last_q : w_last;
      end
      if (w_skid_load) begin
        w_skid_last_q <= w_last;
      end
    end
  end

  // B
  // The spill packer takes every response, so B needs no skid register and
  // bready is high whenever the block is out of reset and BIST.
`ifdef TSS_900
  assign m_axi_bready = rst_n_port & ~bist_active;
`else
  assign m_axi_bready = rst_n & ~bist_active;
`endif

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid  <= 1'b0;
      b_resp   <= '0;
    end else begin
`ifdef TSS_900
      b_valid  <= m_axi_bvalid & ~bist_active;
`else
      b_valid  <= m_axi_bvalid & m_axi_bready;
`endif
      b_resp   <= m_axi_bresp;
    end
  end

  // AR
`ifdef TSS_900
  assign m_axi_arvalid = ar_out_valid_q & rst_n_port & ~bist_active;
`else
  assign m_axi_arvalid = ar_out_valid_q & rst_n & ~bist_active;
`endif
  assign m_axi_arid    = AXI_READ_ID;
  assign m_axi_araddr  = ar_out_addr_q;
  assign m_axi_arlen   = ar_out_len_q;
  assign m_axi_arsize  = AXI_SIZE_32B;
  assign m_axi_arburst = AXI_BURST_INCR;
  assign m_axi_arcache = AXI_CACHE;
  assign m_axi_arprot  = AXI_PROT;

  assign ar_ready = ~ar_skid_valid_q;
  assign ar_push  = ar_valid & ar_ready;
`ifdef TSS_900
  // arready joins the loads at the last gate, as awready does above.
  logic ar_offer;
  logic ar_fill;
  (* keep *) logic ar_out_load_early;
  (* keep *) logic ar_out_load_taken;
  (* keep *) logic ar_skid_load_early;
  (* keep *) logic ar_skid_load_held;
  logic ar_out_load;
  logic ar_skid_load;

  assign ar_offer           = ar_out_valid_q & rst_n & ~bist_active;
  assign ar_fill            = ar_skid_valid_q | ar_push;
  assign ar_free            = ~ar_out_valid_q | (ar_offer & m_axi_arready);
  assign ar_out_load_early  = ~rst_n | (~ar_out_valid_q & ar_fill);
  assign ar_out_load_taken  = ar_offer & ar_fill;
  assign ar_out_load        = ar_out_load_early | (ar_out_load_taken & m_axi_arready);
  assign ar_skid_load_early = ar_push & ar_out_valid_q & ~ar_offer;
  assign ar_skid_load_held  = ar_push & ar_out_valid_q;
  assign ar_skid_load       = ar_skid_load_early | (ar_skid_load_held & ~m_axi_arready);
`else
  assign ar_free  = ~ar_out_valid_q | (m_axi_arvalid & m_axi_arready);
`endif

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_out_valid_q  <= 1'b0;
      ar_skid_valid_q <= 1'b0;
`ifndef TSS_900
      ar_out_addr_q   <= '0;
      ar_out_len_q    <= '0;
`endif
    end else begin
      if (ar_free) begin
        ar_out_valid_q <= ar_skid_valid_q | ar_push;
      end
      ar_skid_valid_q <= (ar_skid_valid_q | ar_push) & ~ar_free;
`ifndef TSS_900
      if (ar_free && (ar_skid_valid_q || ar_push)) begin
        ar_out_addr_q <= ar_skid_valid_q ? ar_skid_addr_q : ar_addr;
        ar_out_len_q  <= ar_skid_valid_q ? ar_skid_len_q : ar_len;
      end
`endif
    end
  end
`ifdef TSS_900

  always_ff @(posedge clk) begin
    if (ar_out_load) begin
      ar_out_addr_q <= !rst_n ? '0 : ar_skid_valid_q ? ar_skid_addr_q : ar_addr;
      ar_out_len_q  <= !rst_n ? '0 : ar_skid_valid_q ? ar_skid_len_q : ar_len;
    end
  end
`endif

  always_ff @(posedge clk) begin
`ifdef TSS_900
    if (ar_skid_load) begin
`else
    if (ar_push && !ar_free) begin
`endif
      ar_skid_addr_q <= ar_addr;
      ar_skid_len_q  <= ar_len;
    end
  end

  // R
  // rready falls only when the skid register is full, which needs the fill
  // packer to have refused a beat because both staging turns are full.
`ifdef TSS_900
  // rvalid joins the clock-gate enables at their last gate, with the early
  // terms kept apart.
  logic r_accept;
  (* keep *) logic r_out_enable_early;
  (* keep *) logic r_out_load_pushed;
  (* keep *) logic r_skid_load_pushed;
  logic r_out_enable;
  logic r_skid_enable;

  assign m_axi_rready       = ~r_skid_valid_q & rst_n_port & ~bist_active;
  assign r_accept           = ~r_skid_valid_q & rst_n & ~bist_active;
  assign r_push             = m_axi_rvalid & r_accept;
  assign r_free             = ~r_out_valid_q | r_ready;
  assign r_out_load         = r_free & (r_skid_valid_q | r_push);
  assign r_skid_load        = r_push & ~r_free;
  assign r_out_enable_early = ~rst_n | (r_free & r_skid_valid_q);
  assign r_out_load_pushed  = r_free & r_accept;
  assign r_out_enable       = r_out_enable_early | (r_out_load_pushed & m_axi_rvalid);
  assign r_skid_load_pushed = r_accept & ~r_free;
  assign r_skid_enable      = ~rst_n | (r_skid_load_pushed & m_axi_rvalid);

  tss_clock_gate u_r_out_gate (
    .clk         (clk),
    .enable      (r_out_enable),
    .test_enable (scan_en),
    .gated_clk   (r_out_clk)
  );

  tss_clock_gate u_r_skid_gate (
    .clk         (clk),
    .enable      (r_skid_enable),
    .test_enable (scan_en),
    .gated_clk   (r_skid_clk)
  );
`else
  assign m_axi_rready = ~r_skid_valid_q & rst_n & ~bist_active;

  assign r_push      = m_axi_rvalid & m_axi_rready;
  assign r_free      = ~r_out_valid_q | r_ready;
  assign r_out_load  = r_free & (r_skid_valid_q | r_push);
  assign r_skid_load = r_push & ~r_free;

  tss_clock_gate u_r_out_gate (
    .clk         (clk),
    .enable      (r_out_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (r_out_clk)
  );

  tss_clock_gate u_r_skid_gate (
    .clk         (clk),
    .enable      (r_skid_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (r_skid_clk)
  );
`endif

  always_ff @(posedge r_out_clk) begin
    r_out_data_q <= r_skid_valid_q ? r_skid_data_q : m_axi_rdata;
  end

  always_ff @(posedge r_skid_clk) begin
    r_skid_data_q <= m_axi_rdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_out_valid_q  <= 1'b0;
      r_skid_valid_q <= 1'b0;
      r_out_resp_q   <= '0;
      r_skid_resp_q  <= '0;
    end else begin
      if (r_free) begin
        r_out_valid_q <= r_skid_valid_q | r_push;
      end
      r_skid_valid_q <= (r_skid_valid_q | r_push) & ~r_free;
      if (r_out_load) begin
        r_out_resp_q <= r_skid_valid_q ? r_skid_resp_q : m_axi_rresp;
      end
      if (r_skid_load) begin
        r_skid_resp_q <= m_axi_rresp;
      end
    end
  end

  assign r_valid = r_out_valid_q;
  assign r_data  = r_out_data_q;
  assign r_resp  = r_out_resp_q;

endmodule
