// =============================================================================
// fti_macro_probe.svh
// Chip enable counts of the memory macros
// =============================================================================

`ifndef FTI_MACRO_PROBE_SVH
`define FTI_MACRO_PROBE_SVH

package fti_macro_probe;

  // Slot 2 * bank + half for the record macros, then the coefficient macros
  localparam int SLOTS   = 6;
  localparam int COEF_LO = 4;
  localparam int COEF_HI = 5;

  // Instance paths differ between the RTL and a flattened netlist. A macro is
  // known by the name of its wrapper instance inside the path.
  localparam string NAMES[SLOTS] = '{"bank0_lo", "bank0_hi", "bank1_lo", "bank1_hi", "coef_lo",
                                     "coef_hi"};

  longint unsigned enables[SLOTS]   = '{default: 0};
  int              instances[SLOTS] = '{default: 0};
  int              unknown          = 0;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int place(string path, bit coefficient);
    int first;
    int last;
    first = coefficient ? COEF_LO : 0;
    last  = coefficient ? COEF_HI : COEF_LO - 1;
    for (int slot = first; slot <= last; slot++) begin
      if (contains(path, NAMES[slot])) begin
        instances[slot]++;
        return slot;
      end
    end
    unknown++;
    $display("macro probe: no slot for %s", path);
    return -1;
  endfunction

  function automatic void count(int slot);
    if (slot >= 0) begin
      enables[slot]++;
    end
  endfunction

  function automatic void clear();
    foreach (enables[slot]) begin
      enables[slot] = 0;
    end
  endfunction

endpackage

`endif
