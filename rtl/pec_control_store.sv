// ------------------------------------------------------------------
// pec_control_store.sv  four control-store banks with read registers
// ------------------------------------------------------------------

module pec_control_store (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [3:0]       bank_access,
  input  logic [3:0]       bank_write,
  input  logic [3:0][7:0]  bank_addr,
  input  logic [31:0]      write_word,
  input  logic             write_half,
  input  logic [3:0]       read_valid,
  output logic [3:0][63:0] read_data
);

  logic [63:0] write_data;
  logic [63:0] write_mask;

  // ------------------------------------------------------------------
  // Write data
  // ------------------------------------------------------------------

  // A word goes to one half of a row, even word address in the low half.
  assign write_data = {write_word, write_word};
  assign write_mask = {{32{write_half}}, {32{~write_half}}};

  // ------------------------------------------------------------------
  // Banks
  // ------------------------------------------------------------------

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic        bank_clk;
    logic        read_clk;
    logic [63:0] bank_data;
    logic [63:0] read_register;

    // The bank's clock runs only in cycles that access it, with the
    // memory enable tied high. A memory enable decoded from the
    // arbiter could not come from a register without a cycle of loop
    // latency, and a bank left enabled reads on every edge.
    pec_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (bank_access[bank]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    pec_sram_bank u_bank (
      .clk        (bank_clk),
      .enable     (1'b1),
      .write      (bank_write[bank]),
      .addr       (bank_addr[bank]),
      .write_data (write_data),
      .write_mask (write_mask),
      .read_data  (bank_data)
    );

    // Read-data register
    pec_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_valid[bank]),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_register <= bank_data;
    end

    assign read_data[bank] = read_register;
  end

endmodule
