// ------------------------------------------------------------------
// pec_request_slots.sv  external request slots and response capture
// ------------------------------------------------------------------

module pec_request_slots (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Memory port
  output logic        mem_req_valid,
  input  logic        mem_req_ready,
  output logic [31:0] mem_req_addr,
  output logic [31:0] mem_req_wdata,
  output logic [1:0]  mem_req_size,
  output logic        mem_req_write,
  output logic [2:0]  mem_req_thread,
  input  logic        mem_rsp_valid,
  input  logic [2:0]  mem_rsp_thread,
  input  logic [31:0] mem_rsp_rdata,
  input  logic [2:0]  mem_rsp_status,

  // Request from the execute stage
  input  logic        request_valid,
  input  logic [2:0]  request_thread,
  input  logic [31:0] request_addr,
  input  logic [31:0] request_wdata,
  input  logic [2:0]  request_funct3,
  input  logic        request_write,
  input  logic [4:0]  request_rd,

  // Response events
  output logic        response_done,
  output logic [7:0]  response_clear,
  output logic        response_error,
  output logic [2:0]  response_thread,
  output logic        return_write,
  output logic [2:0]  return_thread,
  output logic [4:0]  return_rd,
  output logic [31:0] return_data,
  output logic        slots_busy
);

  // ------------------------------------------------------------------
  // Declarations
  // ------------------------------------------------------------------

  logic [7:0]       pending;
  logic [7:0]       owed;
  logic [7:0][31:0] slot_addr;
  logic [7:0][31:0] slot_wdata;
  logic [7:0][2:0]  slot_funct3;
  logic [7:0]       slot_write;
  logic [7:0][4:0]  slot_rd;

  logic             out_valid_q;
  logic [31:0]      out_addr_q;
  logic [31:0]      out_wdata_q;
  logic [1:0]       out_size_q;
  logic             out_write_q;
  logic [2:0]       out_thread_q;

  logic             response_valid_q;
  logic [2:0]       response_thread_q;
  logic [31:0]      response_data_q;
  logic [2:0]       response_status_q;
  logic             response_clk;

  logic             load_enable;
  logic             accept;
  logic             any_pending;
  logic [2:0]       pick;
  logic             take_slot;
  logic             bypass;
  logic             owed_hit;

  // ------------------------------------------------------------------
  // Slots
  // ------------------------------------------------------------------

  // One slot per thread cannot overflow, since a thread has at most
  // one reference outstanding and waits for its response.
  for (genvar t = 0; t < 8; t++) begin : g_slot
    logic        slot_clk;
    logic [31:0] addr_q;
    logic [31:0] wdata_q;
    logic [2:0]  funct3_q;
    logic        write_q;
    logic [4:0]  rd_q;

    pec_clock_gate u_gate (
      .clk         (clk),
      .enable      (request_valid && request_thread == 3'(t)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      addr_q   <= request_addr;
      wdata_q  <= request_wdata;
      funct3_q <= request_funct3;
      write_q  <= request_write;
      rd_q     <= request_rd;
    end

    assign slot_addr[t]   = addr_q;
    assign slot_wdata[t]  = wdata_q;
    assign slot_funct3[t] = funct3_q;
    assign slot_write[t]  = write_q;
    assign slot_rd[t]     = rd_q;
  end

  // ------------------------------------------------------------------
  // Output register
  // ------------------------------------------------------------------

  always_comb begin
    pick = 3'd0;
    for (int t = 7; t >= 0; t--) begin
      if (pending[t]) begin
        pick = 3'(t);
      end
    end
  end

  // Ready loads the output register in the same cycle. A request from
  // execute goes straight to the register when no slot is waiting.
  assign any_pending = |pending;
  assign load_enable = !out_valid_q || mem_req_ready;
  assign accept      = out_valid_q && mem_req_ready;
  assign take_slot   = load_enable && any_pending;
  assign bypass      = load_enable && !any_pending && request_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q  <= 1'b0;
      out_addr_q   <= 32'd0;
      out_wdata_q  <= 32'd0;
      out_size_q   <= 2'd0;
      out_write_q  <= 1'b0;
      out_thread_q <= 3'd0;
    end else if (load_enable) begin
      out_valid_q <= any_pending || request_valid;
      if (any_pending) begin
        out_addr_q   <= slot_addr[pick];
        out_wdata_q  <= slot_wdata[pick];
        out_size_q   <= slot_funct3[pick][1:0];
        out_write_q  <= slot_write[pick];
        out_thread_q <= pick;
      end else if (request_valid) begin
        out_addr_q   <= request_addr;
        out_wdata_q  <= request_wdata;
        out_size_q   <= request_funct3[1:0];
        out_write_q  <= request_write;
        out_thread_q <= request_thread;
      end
    end
  end

  assign mem_req_valid  = out_valid_q;
  assign mem_req_addr   = out_addr_q;
  assign mem_req_wdata  = out_wdata_q;
  assign mem_req_size   = out_size_q;
  assign mem_req_write  = out_write_q;
  assign mem_req_thread = out_thread_q;

  // ------------------------------------------------------------------
  // Response capture
  // ------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid_q <= 1'b0;
    end else begin
      response_valid_q <= mem_rsp_valid;
    end
  end

  pec_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (mem_rsp_valid),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_thread_q <= mem_rsp_thread;
    response_data_q   <= mem_rsp_rdata;
    response_status_q <= mem_rsp_status;
  end

  // A response that no thread is owed is dropped
  assign owed_hit        = response_valid_q && owed[response_thread_q];
  assign response_done   = owed_hit;

  // Thread that is ready again next cycle, decoded per thread to keep
  // the owed mux off the path into the thread pick
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      response_clear[t] = response_valid_q && response_thread_q == 3'(t) && owed[t] && response_status_q == 3'd0;
    end
  end
  assign response_error  = owed_hit && response_status_q != 3'd0;
  assign response_thread = response_thread_q;

  // Load data is written even with an error status
  assign return_write  = owed_hit && !slot_write[response_thread_q] && slot_rd[response_thread_q] != 5'd0;
  assign return_thread = response_thread_q;
  assign return_rd     = slot_rd[response_thread_q];

  pec_load_align u_return_align (
    .word        (response_data_q),
    .byte_offset (slot_addr[response_thread_q][1:0]),
    .funct3      (slot_funct3[response_thread_q]),
    .value       (return_data)
  );

  // ------------------------------------------------------------------
  // Pending and owed bits
  // ------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      owed    <= '0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        if (request_valid && request_thread == 3'(t) && !bypass) begin
          pending[t] <= 1'b1;
        end else if (take_slot && pick == 3'(t)) begin
          pending[t] <= 1'b0;
        end
        if (accept && out_thread_q == 3'(t)) begin
          owed[t] <= 1'b1;
        end else if (owed_hit && response_thread_q == 3'(t)) begin
          owed[t] <= 1'b0;
        end
      end
    end
  end

  assign slots_busy = out_valid_q || any_pending || (|owed) || response_valid_q;

endmodule
