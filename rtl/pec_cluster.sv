// ------------------------------------------------------------------
// pec_cluster.sv  packet-engine cluster top
// ------------------------------------------------------------------

module pec_cluster #(
  parameter int RESPONSE_DRAIN = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        mem_req_valid,
  input  logic        mem_req_ready,
  output logic [31:0] mem_req_addr,
  output logic [31:0] mem_req_wdata,
  output logic [1:0]  mem_req_size,
  output logic        mem_req_write,
  output logic [4:0]  mem_req_tag,
  input  logic        mem_rsp_valid,
  input  logic [31:0] mem_rsp_rdata,
  input  logic [4:0]  mem_rsp_tag,
  input  logic [2:0]  mem_rsp_status,
  input  logic        cfg_valid,
  output logic        cfg_ready,
  input  logic [33:0] cfg_data,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic             port_rst_n;
  logic             core_rst_n;
  logic [3:0]       engine_rst_n;
  logic             drain_done;
  logic             drain_done_next;

  logic [3:0]       fill_req_valid;
  logic [3:0]       fill_req_ready;
  logic [3:0][9:0]  fill_req_addr;
  logic [3:0][2:0]  fill_req_thread;
  logic [3:0]       fill_rsp_valid;
  logic [3:0][2:0]  fill_rsp_thread;
  logic [3:0][63:0] fill_rsp_data;

  logic [3:0]       engine_req_valid;
  logic [3:0]       engine_req_ready;
  logic [3:0][31:0] engine_req_addr;
  logic [3:0][31:0] engine_req_wdata;
  logic [3:0][1:0]  engine_req_size;
  logic [3:0]       engine_req_write;
  logic [3:0][2:0]  engine_req_thread;

  logic [3:0]       engine_rsp_valid;
  logic [2:0]       engine_rsp_thread;
  logic [31:0]      engine_rsp_rdata;
  logic [2:0]       engine_rsp_status;

  logic [3:0]       thr_cmd_valid;
  logic [2:0]       thr_cmd_thread;
  logic             thr_cmd_start;
  logic [10:0]      thr_cmd_pc;

  logic [3:0]       store_write;
  logic [7:0]       store_row;
  logic             store_half;
  logic [31:0]      store_word;
  logic [3:0]       bank_access;
  logic [3:0][7:0]  bank_addr;
  logic [3:0]       read_valid;
  logic [3:0][63:0] read_data;

  logic [4:0][7:0]  scan_chain;

  // ------------------------------------------------------------------
  // Reset
  // ------------------------------------------------------------------

  pec_reset_control #(
    .RESPONSE_DRAIN (RESPONSE_DRAIN)
  ) u_reset_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .port_rst_n      (port_rst_n),
    .core_rst_n      (core_rst_n),
    .engine_rst_n    (engine_rst_n),
    .drain_done      (drain_done),
    .drain_done_next (drain_done_next)
  );

  // ------------------------------------------------------------------
  // Configuration
  // ------------------------------------------------------------------

  pec_config_decoder u_config_decoder (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .port_rst_n      (port_rst_n),
    .scan_en         (scan_en),
    .drain_done_next (drain_done_next),
    .cfg_valid       (cfg_valid),
    .cfg_ready       (cfg_ready),
    .cfg_data        (cfg_data),
    .store_write     (store_write),
    .store_row       (store_row),
    .store_half      (store_half),
    .store_word      (store_word),
    .thr_cmd_valid   (thr_cmd_valid),
    .thr_cmd_thread  (thr_cmd_thread),
    .thr_cmd_start   (thr_cmd_start),
    .thr_cmd_pc      (thr_cmd_pc)
  );

  // ------------------------------------------------------------------
  // Control store and refill crossbar
  // ------------------------------------------------------------------

  pec_refill_crossbar u_refill_crossbar (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .fill_req_valid  (fill_req_valid),
    .fill_req_ready  (fill_req_ready),
    .fill_req_addr   (fill_req_addr),
    .fill_req_thread (fill_req_thread),
    .fill_rsp_valid  (fill_rsp_valid),
    .fill_rsp_thread (fill_rsp_thread),
    .fill_rsp_data   (fill_rsp_data),
    .store_write     (store_write),
    .store_row       (store_row),
    .bank_access     (bank_access),
    .bank_addr       (bank_addr),
    .read_valid      (read_valid),
    .read_data       (read_data)
  );

  pec_control_store u_control_store (
    .clk         (clk),
    .scan_en     (scan_en),
    .bank_access (bank_access),
    .bank_write  (store_write),
    .bank_addr   (bank_addr),
    .write_word  (store_word),
    .write_half  (store_half),
    .read_valid  (read_valid),
    .read_data   (read_data)
  );

  // ------------------------------------------------------------------
  // External memory port
  // ------------------------------------------------------------------

  pec_memory_merge u_memory_merge (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .port_rst_n        (port_rst_n),
    .scan_en           (scan_en),
    .engine_req_valid  (engine_req_valid),
    .engine_req_ready  (engine_req_ready),
    .engine_req_addr   (engine_req_addr),
    .engine_req_wdata  (engine_req_wdata),
    .engine_req_size   (engine_req_size),
    .engine_req_write  (engine_req_write),
    .engine_req_thread (engine_req_thread),
    .mem_req_valid     (mem_req_valid),
    .mem_req_ready     (mem_req_ready),
    .mem_req_addr      (mem_req_addr),
    .mem_req_wdata     (mem_req_wdata),
    .mem_req_size      (mem_req_size),
    .mem_req_write     (mem_req_write),
    .mem_req_tag       (mem_req_tag)
  );

  pec_response_router u_response_router (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .drain_done        (drain_done),
    .mem_rsp_valid     (mem_rsp_valid),
    .mem_rsp_rdata     (mem_rsp_rdata),
    .mem_rsp_tag       (mem_rsp_tag),
    .mem_rsp_status    (mem_rsp_status),
    .engine_rsp_valid  (engine_rsp_valid),
    .engine_rsp_thread (engine_rsp_thread),
    .engine_rsp_rdata  (engine_rsp_rdata),
    .engine_rsp_status (engine_rsp_status)
  );

  // ------------------------------------------------------------------
  // Engines
  // ------------------------------------------------------------------

  // Chain i of every engine is joined in engine order.
  assign scan_chain[0] = scan_in;
  assign scan_out      = scan_chain[4];

  pec_engine u_engine_0 (
    .clk             (clk),
    .rst_n           (engine_rst_n[0]),
    .fill_req_valid  (fill_req_valid[0]),
    .fill_req_ready  (fill_req_ready[0]),
    .fill_req_addr   (fill_req_addr[0]),
    .fill_req_thread (fill_req_thread[0]),
    .fill_rsp_valid  (fill_rsp_valid[0]),
    .fill_rsp_thread (fill_rsp_thread[0]),
    .fill_rsp_data   (fill_rsp_data[0]),
    .mem_req_valid   (engine_req_valid[0]),
    .mem_req_ready   (engine_req_ready[0]),
    .mem_req_addr    (engine_req_addr[0]),
    .mem_req_wdata   (engine_req_wdata[0]),
    .mem_req_size    (engine_req_size[0]),
    .mem_req_write   (engine_req_write[0]),
    .mem_req_thread  (engine_req_thread[0]),
    .mem_rsp_valid   (engine_rsp_valid[0]),
    .mem_rsp_thread  (engine_rsp_thread),
    .mem_rsp_rdata   (engine_rsp_rdata),
    .mem_rsp_status  (engine_rsp_status),
    .thr_cmd_valid   (thr_cmd_valid[0]),
    .thr_cmd_thread  (thr_cmd_thread),
    .thr_cmd_start   (thr_cmd_start),
    .thr_cmd_pc      (thr_cmd_pc),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[0]),
    .scan_out        (scan_chain[1])
  );

  pec_engine u_engine_1 (
    .clk             (clk),
    .rst_n           (engine_rst_n[1]),
    .fill_req_valid  (fill_req_valid[1]),
    .fill_req_ready  (fill_req_ready[1]),
    .fill_req_addr   (fill_req_addr[1]),
    .fill_req_thread (fill_req_thread[1]),
    .fill_rsp_valid  (fill_rsp_valid[1]),
    .fill_rsp_thread (fill_rsp_thread[1]),
    .fill_rsp_data   (fill_rsp_data[1]),
    .mem_req_valid   (engine_req_valid[1]),
    .mem_req_ready   (engine_req_ready[1]),
    .mem_req_addr    (engine_req_addr[1]),
    .mem_req_wdata   (engine_req_wdata[1]),
    .mem_req_size    (engine_req_size[1]),
    .mem_req_write   (engine_req_write[1]),
    .mem_req_thread  (engine_req_thread[1]),
    .mem_rsp_valid   (engine_rsp_valid[1]),
    .mem_rsp_thread  (engine_rsp_thread),
    .mem_rsp_rdata   (engine_rsp_rdata),
    .mem_rsp_status  (engine_rsp_status),
    .thr_cmd_valid   (thr_cmd_valid[1]),
    .thr_cmd_thread  (thr_cmd_thread),
    .thr_cmd_start   (thr_cmd_start),
    .thr_cmd_pc      (thr_cmd_pc),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[1]),
    .scan_out        (scan_chain[2])
  );

  pec_engine u_engine_2 (
    .clk             (clk),
    .rst_n           (engine_rst_n[2]),
    .fill_req_valid  (fill_req_valid[2]),
    .fill_req_ready  (fill_req_ready[2]),
    .fill_req_addr   (fill_req_addr[2]),
    .fill_req_thread (fill_req_thread[2]),
    .fill_rsp_valid  (fill_rsp_valid[2]),
    .fill_rsp_thread (fill_rsp_thread[2]),
    .fill_rsp_data   (fill_rsp_data[2]),
    .mem_req_valid   (engine_req_valid[2]),
    .mem_req_ready   (engine_req_ready[2]),
    .mem_req_addr    (engine_req_addr[2]),
    .mem_req_wdata   (engine_req_wdata[2]),
    .mem_req_size    (engine_req_size[2]),
    .mem_req_write   (engine_req_write[2]),
    .mem_req_thread  (engine_req_thread[2]),
    .mem_rsp_valid   (engine_rsp_valid[2]),
    .mem_rsp_thread  (engine_rsp_thread),
    .mem_rsp_rdata   (engine_rsp_rdata),
    .mem_rsp_status  (engine_rsp_status),
    .thr_cmd_valid   (thr_cmd_valid[2]),
    .thr_cmd_thread  (thr_cmd_thread),
    .thr_cmd_start   (thr_cmd_start),
    .thr_cmd_pc      (thr_cmd_pc),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[2]),
    .scan_out        (scan_chain[3])
  );

  pec_engine u_engine_3 (
    .clk             (clk),
    .rst_n           (engine_rst_n[3]),
    .fill_req_valid  (fill_req_valid[3]),
    .fill_req_ready  (fill_req_ready[3]),
    .fill_req_addr   (fill_req_addr[3]),
    .fill_req_thread (fill_req_thread[3]),
    .fill_rsp_valid  (fill_rsp_valid[3]),
    .fill_rsp_thread (fill_rsp_thread[3]),
    .fill_rsp_data   (fill_rsp_data[3]),
    .mem_req_valid   (engine_req_valid[3]),
    .mem_req_ready   (engine_req_ready[3]),
    .mem_req_addr    (engine_req_addr[3]),
    .mem_req_wdata   (engine_req_wdata[3]),
    .mem_req_size    (engine_req_size[3]),
    .mem_req_write   (engine_req_write[3]),
    .mem_req_thread  (engine_req_thread[3]),
    .mem_rsp_valid   (engine_rsp_valid[3]),
    .mem_rsp_thread  (engine_rsp_thread),
    .mem_rsp_rdata   (engine_rsp_rdata),
    .mem_rsp_status  (engine_rsp_status),
    .thr_cmd_valid   (thr_cmd_valid[3]),
    .thr_cmd_thread  (thr_cmd_thread),
    .thr_cmd_start   (thr_cmd_start),
    .thr_cmd_pc      (thr_cmd_pc),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[3]),
    .scan_out        (scan_chain[4])
  );

endmodule
