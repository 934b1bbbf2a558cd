// ------------------------------------------------------------------
// pec_register_file.sv  register SRAMs, write buffer and forwarding
// ------------------------------------------------------------------

module pec_register_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Reads from the issue stage
  input  logic        read_enable,
  input  logic [7:0]  rs1_address,
  input  logic [7:0]  rs2_address,

  // Register-read stage
  input  logic        rf_valid,
  input  logic [2:0]  rf_thread,
  input  logic [4:0]  rf_rs1,
  input  logic [4:0]  rf_rs2,

  // Pending writes
  input  logic        execute_may_write,
  input  logic [2:0]  execute_thread,
  input  logic [4:0]  execute_rd,
  input  logic        wb_write,
  input  logic [2:0]  wb_thread,
  input  logic [4:0]  wb_rd,
  input  logic [31:0] wb_data,
  input  logic        return_write,
  input  logic [2:0]  return_thread,
  input  logic [4:0]  return_rd,
  input  logic [31:0] return_data,
  input  logic        mem_rsp_valid,

  // Operands in the execute stage
  output logic [31:0] operand1,
  output logic [31:0] operand2,
  output logic        write_busy
);

  localparam int ENTRIES = 8;

  // ------------------------------------------------------------------
  // Declarations
  // ------------------------------------------------------------------

  logic                     port_enable_q;
  logic                     port_write;
  logic [7:0]               port_address;
  logic [31:0]              port_data;
  logic [1:0][31:0]         read_data;
  logic [1:0][31:0]         read_data_q;
  logic                     capture_clk;

  logic [ENTRIES-1:0]       buffer_valid;
  logic [ENTRIES-1:0][7:0]  buffer_key;
  logic [ENTRIES-1:0][31:0] buffer_data;
  logic [ENTRIES-1:0]       insert_match;
  logic [ENTRIES-1:0]       cancel;
  logic [ENTRIES-1:0]       entry_write;
  logic                     insert;
  logic                     any_insert_match;
  logic                     any_valid;
  logic                     drain;
  logic [2:0]               drain_index;
  logic [2:0]               free_index;
  logic [7:0]               wb_key;
  logic [7:0]               return_key;
  logic [7:0]               cancel_key;

  logic                     retire_valid_q;
  logic [7:0]               retire_key_q;
  logic [31:0]              retire_data_q;
  logic                     retire_clk;

  logic [1:0][4:0]          source;
  logic [1:0][7:0]          source_key;
  logic [1:0]               late_match;
  logic [1:0]               buffer_hit;
  logic [1:0][31:0]         buffer_value;
  logic [1:0]               early_select;
  logic [1:0][31:0]         early_value;
  logic [1:0]               late_match_q;
  logic [1:0]               early_select_q;
  logic [1:0][31:0]         early_value_q;
  logic [1:0][31:0]         operand;

  // ------------------------------------------------------------------
  // Register SRAMs
  // ------------------------------------------------------------------

  // Both macros are written together on port A, so each port B is one
  // read port: rs1 from the first, rs2 from the second.
  pec_sram_rf u_sram_rs1 (
    .clk          (clk),
    .write_enable (port_enable_q),
    .write_addr   (port_address),
    .write_data   (port_data),
    .read_enable  (read_enable),
    .read_addr    (rs1_address),
    .read_data    (read_data[0])
  );

  pec_sram_rf u_sram_rs2 (
    .clk          (clk),
    .write_enable (port_enable_q),
    .write_addr   (port_address),
    .write_data   (port_data),
    .read_enable  (read_enable),
    .read_addr    (rs2_address),
    .read_data    (read_data[1])
  );

  pec_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (rf_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data_q <= read_data;
  end

  // ------------------------------------------------------------------
  // Port A arbitration
  // ------------------------------------------------------------------

  // A returning load takes port A first, a write-back result second and
  // the write buffer drains only into a free cycle.
  assign wb_key     = {wb_thread, wb_rd};
  assign return_key = {return_thread, return_rd};
  assign any_valid  = |buffer_valid;
  assign insert     = return_write && wb_write;
  assign drain      = !return_write && !wb_write && any_valid;
  assign port_write = return_write || wb_write || drain;
  assign cancel_key = return_write ? return_key : wb_key;

  always_comb begin
    drain_index = 3'd0;
    free_index  = 3'd0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (buffer_valid[i]) begin
        drain_index = 3'(i);
      end
      if (!buffer_valid[i]) begin
        free_index = 3'(i);
      end
    end
  end

  // An unused write goes to x0 of thread 0, which is never read
  always_comb begin
    if (return_write) begin
      port_address = return_key;
      port_data    = return_data;
    end else if (wb_write) begin
      port_address = wb_key;
      port_data    = wb_data;
    end else if (drain) begin
      port_address = buffer_key[drain_index];
      port_data    = buffer_data[drain_index];
    end else begin
      port_address = 8'd0;
      port_data    = wb_data;
    end
  end

  // The write enable must come from a register, so it is set for every
  // cycle that may write and the spare cycles go to x0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable_q <= 1'b0;
    end else begin
      port_enable_q <= mem_rsp_valid || execute_may_write || wb_write || any_valid;
    end
  end

  // ------------------------------------------------------------------
  // Write buffer
  // ------------------------------------------------------------------

  // At most one entry per thread and register: a displaced result
  // overwrites an older entry of its register, and every direct write
  // cancels one. A returning load therefore beats an older buffered
  // write. Buffered results plus loads in flight never exceed eight.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      insert_match[i] = buffer_valid[i] && buffer_key[i] == wb_key;
      cancel[i]       = buffer_valid[i] && buffer_key[i] == cancel_key && (return_write || wb_write);
    end
  end

  assign any_insert_match = |insert_match;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_write[i] = insert && (any_insert_match ? insert_match[i] : free_index == 3'(i));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_valid <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (entry_write[i]) begin
          buffer_valid[i] <= 1'b1;
        end else if (cancel[i] || (drain && drain_index == 3'(i))) begin
          buffer_valid[i] <= 1'b0;
        end
      end
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        entry_clk;
    logic [7:0]  key_q;
    logic [31:0] data_q;

    pec_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      key_q  <= wb_key;
      data_q <= wb_data;
    end

    assign buffer_key[i]  = key_q;
    assign buffer_data[i] = data_q;
  end

  assign write_busy = any_valid || port_enable_q;

  // ------------------------------------------------------------------
  // Retire register
  // ------------------------------------------------------------------

  // Holds the port A write of the last cycle, which the read latched on
  // the same edge did not see.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_valid_q <= 1'b0;
    end else begin
      retire_valid_q <= port_write;
    end
  end

  pec_clock_gate u_retire_gate (
    .clk         (clk),
    .enable      (port_write),
    .test_enable (scan_en),
    .gated_clk   (retire_clk)
  );

  always_ff @(posedge retire_clk) begin
    retire_key_q  <= port_address;
    retire_data_q <= port_data;
  end

  // ------------------------------------------------------------------
  // Forwarding compare in the register-read stage
  // ------------------------------------------------------------------

  // Youngest first: the write-back register, the write buffer (one
  // entry per register at most), then the retire register. The result
  // now in execute is only known next cycle and is selected late. Only
  // a JAL or JALR with a misaligned target drops its write after this
  // compare, and its thread then issues nothing more until it parks.
  assign source[0] = rf_rs1;
  assign source[1] = rf_rs2;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      source_key[s]   = {rf_thread, source[s]};
      late_match[s]   = execute_may_write && {execute_thread, execute_rd} == source_key[s] && source[s] != 5'd0;
      buffer_hit[s]   = 1'b0;
      buffer_value[s] = 32'd0;
      for (int i = 0; i < ENTRIES; i++) begin
        if (buffer_valid[i] && buffer_key[i] == source_key[s]) begin
          buffer_hit[s]   = 1'b1;
          buffer_value[s] = buffer_data[i];
        end
      end
      early_select[s] = 1'b1;
      if (source[s] == 5'd0) begin
        early_value[s] = 32'd0;
      end else if (wb_write && wb_key == source_key[s]) begin
        early_value[s] = wb_data;
      end else if (buffer_hit[s]) begin
        early_value[s] = buffer_value[s];
      end else if (retire_valid_q && retire_key_q == source_key[s]) begin
        early_value[s] = retire_data_q;
      end else begin
        early_select[s] = 1'b0;
        early_value[s]  = 32'd0;
      end
    end
  end

  always_ff @(posedge capture_clk) begin
    late_match_q   <= late_match;
    early_select_q <= early_select;
    early_value_q  <= early_value;
  end

  // ------------------------------------------------------------------
  // Operands in the execute stage
  // ------------------------------------------------------------------

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      if (late_match_q[s]) begin
        operand[s] = wb_data;
      end else if (early_select_q[s]) begin
        operand[s] = early_value_q[s];
      end else begin
        operand[s] = read_data_q[s];
      end
    end
  end

  assign operand1 = operand[0];
  assign operand2 = operand[1];

endmodule
