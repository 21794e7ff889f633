// ============================================================================
// icg_count_model.sv : clock gate model that counts tile gate edges
// ============================================================================

// The same function as icg_model.sv, for the clock gate check alone. The
// class of a gate comes from its instance name.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

  // Edge counts of the tiles' gates
  int gate_class = gate_activity::OUTSIDE;

  initial begin
    gate_class = gate_activity::classify($sformatf("%m"));
    if (gate_class != gate_activity::OUTSIDE) begin
      gate_activity::instances[gate_class]++;
    end
  end

  always @(posedge GCLK) begin
    if (gate_class != gate_activity::OUTSIDE) begin
      gate_activity::edges[gate_class]++;
    end
  end

endmodule
