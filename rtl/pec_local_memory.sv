// ------------------------------------------------------------------
// pec_local_memory.sv  local data SRAM and its read register
// ------------------------------------------------------------------

module pec_local_memory (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Issue stage load and register-read stage status
  input  logic        read_enable_next,
  input  logic [7:0]  load_word_index,
  input  logic        rf_local_load,
  input  logic        rf_local_store,

  // Store in the execute stage
  input  logic [7:0]  store_word_index,
  input  logic [31:0] store_data,
  input  logic [31:0] store_mask,

  output logic        store_in_execute,
  output logic [31:0] read_data
);

  logic        enable_q;
  logic        write_q;
  logic [7:0]  address;
  logic [31:0] sram_data;
  logic [31:0] read_data_q;
  logic        capture_clk;

  // ------------------------------------------------------------------
  // Enables
  // ------------------------------------------------------------------

  // A load reads with the address of the issue stage, a store writes
  // at the end of execute. The issue stage holds a local load while a
  // store is in register read or execute, so the two never meet.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q  <= 1'b0;
    end else begin
      enable_q <= read_enable_next || rf_local_store;
      write_q  <= rf_local_store;
    end
  end

  assign address = write_q ? store_word_index : load_word_index;

  // ------------------------------------------------------------------
  // SRAM
  // ------------------------------------------------------------------

  pec_sram_local u_sram (
    .clk        (clk),
    .enable     (enable_q),
    .write      (write_q),
    .addr       (address),
    .write_data (store_data),
    .write_mask (store_mask),
    .read_data  (sram_data)
  );

  // Read data is captured at the pin edge at the end of register read
  pec_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (rf_local_load),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data_q <= sram_data;
  end

  assign store_in_execute = write_q;
  assign read_data        = read_data_q;

endmodule
