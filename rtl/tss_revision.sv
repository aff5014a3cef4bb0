// Revision cells of base layout B: the IDCODE's version field (bits 31:28).
// Each bit has a tie-high and a tie-low cell side by side, and the bit's net
// leaves from the one that the version selects, so that a change of metal
// alone moves a bit to the other cell's net. The cells are kit cells, kept by
// synthesis and by layout, and the capture of these nets in the TAP stays
// logic rather than a constant.
module tss_revision #(
  parameter logic [3:0] VERSION = 4'd1
) (
  output logic [3:0] version
);

  logic [3:0] high;
  logic [3:0] low;

  (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_R u_rev0_hi (.H(high[0]));
  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_rev0_lo (.L(low[0]));
  (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_R u_rev1_hi (.H(high[1]));
  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_rev1_lo (.L(low[1]));
  (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_R u_rev2_hi (.H(high[2]));
  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_rev2_lo (.L(low[2]));
  (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_R u_rev3_hi (.H(high[3]));
  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_rev3_lo (.L(low[3]));

  for (genvar i = 0; i < 4; i++) begin : g_select
    assign version[i] = VERSION[i] ? high[i] : low[i];
  end

endmodule
