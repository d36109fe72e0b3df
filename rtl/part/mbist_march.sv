// ============================================================================
// mbist_march.sv : March C- engine for one single-port macro
// ============================================================================

module mbist_march #(
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 128
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 run,
  output logic                 done,
  output logic                 fail,
  output logic                 mem_ce,
  output logic                 mem_we,
  output logic [ADDR_BITS-1:0] mem_addr,
  output logic [DATA_BITS-1:0] mem_wdata,
  input  logic [DATA_BITS-1:0] mem_rdata
);

  // ==========================================================================
  // Element sequence
  // ==========================================================================

  // Elements 0..5: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) down(r0).
  // Odd elements read 0 and write 1, even ones read 1 and write 0.
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [ADDR_BITS-1:0] TOP_ADDRESS = {ADDR_BITS{1'b1}};

  logic                 active;
  logic                 finished;
  logic [2:0]           element;
  logic [ADDR_BITS-1:0] address;
  logic                 write_phase;

  logic two_ops;
  logic descending;
  logic op_write;
  logic op_data;
  logic address_last;
  logic element_last;
  logic next_descending;

  assign two_ops         = (element != 3'd0) && (element != LAST_ELEMENT);
  assign descending      = (element >= 3'd3);
  assign op_write        = (element == 3'd0) || (two_ops && write_phase);
  assign op_data         = op_write ? element[0] : ~element[0];
  assign address_last    = descending ? (address == '0) : (address == TOP_ADDRESS);
  assign element_last    = address_last && (!two_ops || write_phase);
  assign next_descending = (element >= 3'd2);

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      active      <= 1'b0;
      finished    <= 1'b0;
      element     <= 3'd0;
      address     <= '0;
      write_phase <= 1'b0;
    end else if (!active && !finished) begin
      active <= 1'b1;
    end else if (active) begin
      if (two_ops && !write_phase) begin
        write_phase <= 1'b1;
      end else begin
        write_phase <= 1'b0;
        if (element_last) begin
          if (element == LAST_ELEMENT) begin
            active   <= 1'b0;
            finished <= 1'b1;
          end
          element <= element + 3'd1;
          address <= next_descending ? TOP_ADDRESS : '0;
        end else if (descending) begin
          address <= address - 1'b1;
        end else begin
          address <= address + 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Macro request registers
  // ==========================================================================

  logic data_bit;

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
    end else begin
      mem_ce <= active;
      mem_we <= active && op_write;
    end
  end

  always_ff @(posedge clk) begin
    mem_addr <= address;
    data_bit <= op_data;
  end

  assign mem_wdata = {DATA_BITS{data_bit}};

  // ==========================================================================
  // Read check
  // ==========================================================================

  // Read data returns two cycles after the request leaves these registers.
  logic [2:0] check_valid;
  logic [2:0] check_expect;

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      check_valid <= '0;
    end else begin
      check_valid <= {check_valid[1:0], active && !op_write};
    end
  end

  always_ff @(posedge clk) begin
    check_expect <= {check_expect[1:0], op_data};
  end

  logic any_one;
  logic any_zero;
  logic mismatch;

  assign any_one  = |mem_rdata;
  assign any_zero = ~&mem_rdata;
  assign mismatch = check_expect[2] ? any_zero : any_one;

  // ==========================================================================
  // Result
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      fail <= 1'b0;
      done <= 1'b0;
    end else begin
      if (check_valid[2] && mismatch) begin
        fail <= 1'b1;
      end
      if (finished && check_valid == '0) begin
        done <= 1'b1;
      end
    end
  end

endmodule
