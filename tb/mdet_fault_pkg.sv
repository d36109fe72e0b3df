// ============================================================================
// mdet_fault_pkg.sv : stuck cells and access checks for the macro models
// ============================================================================

package mdet_fault_pkg;

  localparam int SLOTS = 4;

  // ==========================================================================
  // Fault table
  // ==========================================================================

  // While armed, the models pass every access through faulty_read.
  bit armed = 1'b0;

  // A slot names its macro by the end of the instance path below dut (for
  // example "u_delay_buffer.u_sram2.u_macro"), so that the flattened netlists
  // of the mutant check and of gate-level simulation, which rename the top's
  // instances (u_u_delay_buffer), match as well as the RTL hierarchy.
  bit    fault_active   [SLOTS] = '{default: 1'b0};
  string fault_instance [SLOTS];
  int    fault_word     [SLOTS];
  int    fault_bit      [SLOTS];
  bit    fault_value    [SLOTS];

  // Netlists name instances with escaped identifiers, which %m prints with
  // their backslash and closing space. The models keep their path without
  // both, so that it compares with the names that the bench gives.
  // Flattening a level's netlist also prefixes its instances with a second
  // "u_" (u_u_chan_mem), which is taken off again at each name's start.
  function automatic string plain(input string text);
    string kept;
    kept = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] != "\\" && text[i] != " ") kept = {kept, string'(text[i])};
    end
    plain = "";
    for (int i = 0; i < kept.len(); i++) begin
      if ((i == 0 || kept[i - 1] == ".") && i + 3 < kept.len() && kept.substr(i, i + 3) == "u_u_") begin
        i += 2;
      end
      plain = {plain, string'(kept[i])};
    end
  endfunction

  function automatic bit ends_with(input string text, input string suffix);
    if (suffix.len() == 0 || text.len() < suffix.len()) return 1'b0;
    return text.substr(text.len() - suffix.len(), text.len() - 1) == suffix;
  endfunction

  // ==========================================================================
  // Buffer A access phase
  // ==========================================================================

  // Buffer A of a lane is written by the copies in lane phase 3 and read by
  // the rotation in phase 0 and by the LMS unit in phase 1, so it is never
  // enabled in phase 2. The bench sets the phase of each cycle, and a model
  // reports its access at the clock edge that ends the cycle.
  localparam string BUFFER_A   = "u_buffer.g_macro[0].u_sram.u_macro";
  localparam int    IDLE_PHASE = 2;

  bit    access_check      = 1'b0;
  int    lane_phase        = 0;
  int    buffer_a_accesses = 0;
  string access_errors [$];

  function automatic void check_access(input string path);
    if (!access_check || !ends_with(path, BUFFER_A)) return;
    buffer_a_accesses++;
    if (lane_phase == IDLE_PHASE) begin
      access_errors.push_back($sformatf("%s enabled in lane phase %0d", path, lane_phase));
    end
  endfunction

  // ==========================================================================
  // Clock-gate phase
  // ==========================================================================

  // The latch of a clock gate is open while its clock is low, so the gated
  // clock can rise only with the core clock's rising edge. The top's bench
  // gives the core clock's level with each edge it drives.
  bit    clock_check     = 1'b0;
  bit    core_clock_high = 1'b0;
  string clock_errors [$];

  function automatic void gated_clock_rose(input string path);
    if (clock_check && !core_clock_high) begin
      clock_errors.push_back($sformatf("%s: gated clock rose while the core clock is low", path));
    end
  endfunction

  // ==========================================================================
  // Read through a faulty cell
  // ==========================================================================

  function automatic logic [255:0] faulty_read(input string path, input int address,
                                               input logic [255:0] word);
    check_access(path);
    faulty_read = word;
    for (int s = 0; s < SLOTS; s++) begin
      if (fault_active[s] && fault_word[s] == address && ends_with(path, fault_instance[s])) begin
        faulty_read[fault_bit[s]] = fault_value[s];
      end
    end
  endfunction

  // ==========================================================================
  // Bench controls
  // ==========================================================================

  function automatic void clear_faults();
    armed = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      fault_active[s]   = 1'b0;
      fault_instance[s] = "";
    end
  endfunction

  function automatic bit add_fault(input string path, input int word, input int bit_index,
                                   input bit value);
    for (int s = 0; s < SLOTS; s++) begin
      if (!fault_active[s]) begin
        fault_active[s]   = 1'b1;
        fault_instance[s] = (path.substr(0, 3) == "dut.") ? path.substr(4, path.len() - 1) : path;
        fault_word[s]     = word;
        fault_bit[s]      = bit_index;
        fault_value[s]    = value;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

endpackage
