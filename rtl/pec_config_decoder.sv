// ------------------------------------------------------------------
// pec_config_decoder.sv  configuration packet decoder
// ------------------------------------------------------------------

module pec_config_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,
  input  logic        drain_done_next,
  input  logic        cfg_valid,
  output logic        cfg_ready,
  input  logic [33:0] cfg_data,
  output logic [3:0]  store_write,
  output logic [7:0]  store_row,
  output logic        store_half,
  output logic [31:0] store_word,
  output logic [3:0]  thr_cmd_valid,
  output logic [2:0]  thr_cmd_thread,
  output logic        thr_cmd_start,
  output logic [10:0] thr_cmd_pc
);

  localparam logic [3:0] TYPE_LOAD  = 4'h1;
  localparam logic [3:0] TYPE_START = 4'h2;
  localparam logic [3:0] TYPE_PARK  = 4'h3;

  logic        accept;
  logic        beat_clk;
  logic        beat_valid;
  logic [33:0] beat;
  logic        first;
  logic        last;
  logic [31:0] word;
  logic [3:0]  packet_type;
  logic        header;
  logic        in_packet;
  logic [10:0] load_addr;
  logic [11:0] load_remaining;
  logic        write_next;
  logic        command_next;
  logic        output_clk;

  // ------------------------------------------------------------------
  // Beat capture
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      cfg_ready <= 1'b0;
    end else begin
      cfg_ready <= drain_done_next;
    end
  end

  assign accept = cfg_valid & cfg_ready;

  pec_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat <= cfg_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  // ------------------------------------------------------------------
  // Packet state
  // ------------------------------------------------------------------

  assign first       = beat[33];
  assign last        = beat[32];
  assign word        = beat[31:0];
  assign packet_type = word[31:28];

  // Every first-beat flag starts a header, inside a packet or not.
  assign header       = beat_valid & first;
  assign write_next   = beat_valid & ~first & in_packet & (load_remaining != '0);
  assign command_next = header & last & ((packet_type == TYPE_START) | (packet_type == TYPE_PARK));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
    end else if (beat_valid) begin
      in_packet <= ~last & (first | in_packet);
    end
  end

  // A packet other than a load keeps a zero count, so its beats are
  // dropped up to the last one.
  always_ff @(posedge clk) begin
    if (header) begin
      load_addr      <= word[10:0];
      load_remaining <= (packet_type == TYPE_LOAD) ? word[27:16] : '0;
    end else if (write_next) begin
      load_addr      <= load_addr + 1'b1;
      load_remaining <= load_remaining - 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Control-store writes and thread commands
  // ------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_write   <= '0;
      thr_cmd_valid <= '0;
    end else begin
      for (int index = 0; index < 4; index++) begin
        store_write[index]   <= write_next & (load_addr[2:1] == 2'(index));
        thr_cmd_valid[index] <= command_next & (word[25:24] == 2'(index));
      end
    end
  end

  pec_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (write_next | command_next),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    store_word    <= word;
    store_row     <= load_addr[10:3];
    store_half    <= load_addr[0];
    thr_cmd_start <= (packet_type == TYPE_START);
  end

  // A command carries its fields in the header word, which the
  // store word register holds.
  assign thr_cmd_thread = store_word[18:16];
  assign thr_cmd_pc     = store_word[10:0];

endmodule
