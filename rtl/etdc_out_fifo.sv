// =============================================================================
// etdc_out_fifo.sv    Output FIFO on two interleaved SRAMs
// =============================================================================

module etdc_out_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_rst_n,

  // Write side
  input  logic        write,
  input  logic [63:0] write_data,
  output logic [9:0]  free,
  output logic        full,

  // Read side
  output logic        head_valid,
  output logic [63:0] head_data,
  input  logic        pop,

  // Memory BIST
  input  logic        mbist_start,
  output logic        mbist_busy,
  output logic        mbist_done,
  output logic [1:0]  mbist_fail
);

  localparam int         AHEAD_DEPTH = 6;
  localparam logic [9:0] WORDS       = 10'd512;

  // ---------------------------------------------------------------------------
  // Pointers and counts
  // ---------------------------------------------------------------------------

  // Word p lives in SRAM p[0] at address p[8:1]. A write goes to its SRAM at
  // once; a read that meets it there waits a cycle, after which the two
  // pointers sit on different SRAMs for as long as both run every cycle.
  logic [8:0] write_ptr_q;
  logic [8:0] read_ptr_q;
  logic [9:0] free_q;
  logic [9:0] stored_q;
  logic [2:0] ahead_count_q;
  logic [2:0] flight;
  logic       want_read;
  logic       ram_read;

  assign want_read = stored_q != 10'd0
                  && ({1'b0, ahead_count_q} + {1'b0, flight}) < 4'(AHEAD_DEPTH);
  assign ram_read  = want_read && !(write && write_ptr_q[0] == read_ptr_q[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q <= 9'd0;
      read_ptr_q  <= 9'd0;
      free_q      <= WORDS;
      stored_q    <= 10'd0;
    end else begin
      if (write) begin
        write_ptr_q <= write_ptr_q + 9'd1;
      end

      if (ram_read) begin
        read_ptr_q <= read_ptr_q + 9'd1;
      end

      free_q   <= free_q - {9'd0, write} + {9'd0, ram_read};
      stored_q <= stored_q + {9'd0, write} - {9'd0, ram_read};
    end
  end

  assign free = free_q;

  // The stored count never passes 512, so its top bit alone marks a full
  // FIFO, the same cycles as a free count of 0.
  assign full = stored_q[9];

  // ---------------------------------------------------------------------------
  // SRAM requests
  // ---------------------------------------------------------------------------

  logic [1:0]       men_q;
  logic [1:0]       wen_q;
  logic [1:0]       ren_q;
  logic [1:0][7:0]  addr_q;
  logic [1:0][63:0] din_q;
  logic [1:0][63:0] dout;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= 2'b00;
      wen_q <= 2'b00;
      ren_q <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        men_q[s] <= (ram_read && read_ptr_q[0] == 1'(s)) || (write && write_ptr_q[0] == 1'(s));
        wen_q[s] <= write && write_ptr_q[0] == 1'(s);
        ren_q[s] <= ram_read && read_ptr_q[0] == 1'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      addr_q[s] <= (ram_read && read_ptr_q[0] == 1'(s)) ? read_ptr_q[8:1] : write_ptr_q[8:1];
      din_q[s]  <= write_data;
    end
  end

  // ---------------------------------------------------------------------------
  // SRAMs and their BIST
  // ---------------------------------------------------------------------------

  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic [63:0] bist_din;
  logic [63:0] bist_bm;

  for (genvar s = 0; s < 2; s++) begin : g_ram
    etdc_fifo_ram u_ram (
      .clk       (clk),
      .rst_n     (bist_rst_n),
      .men       (men_q[s]),
      .wen       (wen_q[s]),
      .ren       (ren_q[s]),
      .addr      (addr_q[s]),
      .din       (din_q[s]),
      .bm        ('1),
      .dout      (dout[s]),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din),
      .bist_bm   (bist_bm)
    );
  end

  etdc_mbist #(
    .MACROS    (2),
    .ADDR_BITS (8),
    .DATA_BITS (64)
  ) u_mbist (
    .clk       (clk),
    .rst_n     (bist_rst_n),
    .start     (mbist_start),
    .busy      (mbist_busy),
    .done      (mbist_done),
    .fail      (mbist_fail),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm),
    .bist_dout (dout)
  );

  // ---------------------------------------------------------------------------
  // Reads in flight
  // ---------------------------------------------------------------------------

  // Request register, SRAM edge, capture register: the word is usable two
  // edges after the request is registered
  logic [2:0] flight_valid_q;
  logic [2:0] flight_ram_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid_q <= 3'b000;
      flight_ram_q   <= 3'b000;
    end else begin
      flight_valid_q <= {flight_valid_q[1:0], ram_read};
      flight_ram_q   <= {flight_ram_q[1:0], read_ptr_q[0]};
    end
  end

  assign flight = {2'd0, flight_valid_q[0]} + {2'd0, flight_valid_q[1]} + {2'd0, flight_valid_q[2]};

  // ---------------------------------------------------------------------------
  // Read-ahead buffer
  // ---------------------------------------------------------------------------

  logic [63:0] ahead_mem [AHEAD_DEPTH];
  logic [2:0]  ahead_in_q;
  logic [2:0]  ahead_out_q;
  logic        arrive;

  assign arrive = flight_valid_q[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_in_q    <= 3'd0;
      ahead_out_q   <= 3'd0;
      ahead_count_q <= 3'd0;
    end else begin
      if (arrive) begin
        ahead_in_q <= (ahead_in_q == 3'(AHEAD_DEPTH - 1)) ? 3'd0 : ahead_in_q + 3'd1;
      end

      if (pop) begin
        ahead_out_q <= (ahead_out_q == 3'(AHEAD_DEPTH - 1)) ? 3'd0 : ahead_out_q + 3'd1;
      end

      ahead_count_q <= ahead_count_q + {2'd0, arrive} - {2'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (arrive) begin
      ahead_mem[ahead_in_q] <= dout[flight_ram_q[2]];
    end
  end

  assign head_valid = ahead_count_q != 3'd0;

  always_comb begin
    head_data = ahead_mem[0];
    for (int i = 1; i < AHEAD_DEPTH; i++) begin
      if (ahead_out_q == 3'(i)) begin
        head_data = ahead_mem[i];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!rst_n)
    write |-> free_q != 10'd0);

  assert property (@(posedge clk) disable iff (!rst_n)
    pop |-> head_valid);

  assert property (@(posedge clk) disable iff (!rst_n)
    full == (free_q == 10'd0));

endmodule
