// ============================================================================
// gate_activity.sv : edge counts of the tiles' clock gates
// ============================================================================

package gate_activity;

  // gate classes
  localparam int STAGE   = 0;
  localparam int ENTRY   = 1;
  localparam int CONFIG  = 2;
  localparam int FREE    = 3;
  localparam int CLASSES = 4;
  localparam int OUTSIDE = -1;

  // Instances count once at time 0, and edges since the bench last cleared
  // them.
  int unsigned instances [CLASSES];
  int unsigned edges     [CLASSES];

  function automatic string class_name(int gate_class);
    case (gate_class)
      STAGE:   return "stage";
      ENTRY:   return "entry";
      CONFIG:  return "config";
      default: return "free";
    endcase
  endfunction

  function automatic bit contains(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // By instance path, which RTL and netlists share: a netlist keeps the
  // wrapper's name in an escaped one (\g_stage_gate[9].u_gate.u_icg ).
  function automatic int classify(string path);
    if (!contains(path, "u_tile_")) begin
      return OUTSIDE;
    end
    if (contains(path, "g_stage_gate")) begin
      return STAGE;
    end
    if (contains(path, "u_entry_gate")) begin
      return ENTRY;
    end
    if (contains(path, "u_config_gate")) begin
      return CONFIG;
    end
    if (contains(path, "u_free_gate")) begin
      return FREE;
    end
    return OUTSIDE;
  endfunction

  function automatic void clear_edges();
    for (int gate_class = 0; gate_class < CLASSES; gate_class++) begin
      edges[gate_class] = 0;
    end
  endfunction

endpackage
