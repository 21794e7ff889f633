// ============================================================================
// icg_model_closed.sv : clock gate cells closed on an unknown enable
// ============================================================================

// Latch open while the clock is low. An enable that is unknown when latched,
// and the latch's own state at power-up, are taken as closed, because a real
// latch may settle either way and an unknown enable must not act as an edge.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  bit enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = (ENA | SE) === 1'b1;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

// Other drives of the kit, which the clock tree may choose
`define ICG_DRIVE(name) \
  module name (input logic CLK, input logic ENA, input logic SE, output logic GCLK); \
    ICGx1_ASAP7_75t_R u_icg (.CLK, .ENA, .SE, .GCLK); \
  endmodule

`ICG_DRIVE(ICGx2_ASAP7_75t_R)
`ICG_DRIVE(ICGx2p67DC_ASAP7_75t_R)
`ICG_DRIVE(ICGx3_ASAP7_75t_R)
`ICG_DRIVE(ICGx4_ASAP7_75t_R)
`ICG_DRIVE(ICGx4DC_ASAP7_75t_R)
`ICG_DRIVE(ICGx5_ASAP7_75t_R)
`ICG_DRIVE(ICGx5p33DC_ASAP7_75t_R)
`ICG_DRIVE(ICGx6p67DC_ASAP7_75t_R)
`ICG_DRIVE(ICGx8DC_ASAP7_75t_R)

`undef ICG_DRIVE
