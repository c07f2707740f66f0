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

  // Word p lives in SRAM p[0] at address p[8:1]. A read always takes its
  // SRAM. A write that meets the read on the same SRAM is held for one cycle
  // and then written, while the read has moved to the other SRAM or stopped,
  // so at most one word is ever held.
  logic [8:0] write_ptr_q;
  logic [8:0] read_ptr_q;
  logic [9:0] free_q;
  logic [9:0] stored_q;
  logic [2:0] ahead_count_q;
  logic [2:0] flight;
  logic       want_read;
  logic       ram_read;
  logic       hold;
  logic       write_now;

  logic        held_q;
  logic [8:0]  held_ptr_q;
  logic [63:0] held_data_q;

  // The held word counts as stored, but it can't be read before it is written.
  assign want_read = stored_q != {9'd0, held_q}
                  && ({1'b0, ahead_count_q} + {1'b0, flight}) < 4'(AHEAD_DEPTH);
  assign ram_read  = want_read;
  assign hold      = write && ram_read && write_ptr_q[0] == read_ptr_q[0];
  assign write_now = write && !hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q <= 9'd0;
      read_ptr_q  <= 9'd0;
      free_q      <= WORDS;
      stored_q    <= 10'd0;
      held_q      <= 1'b0;
    end else begin
      if (write) begin
        write_ptr_q <= write_ptr_q + 9'd1;
      end

      if (ram_read) begin
        read_ptr_q <= read_ptr_q + 9'd1;
      end

      free_q   <= free_q - {9'd0, write} + {9'd0, ram_read};
      stored_q <= stored_q + {9'd0, write} - {9'd0, ram_read};
      held_q   <= hold;
    end
  end

  always_ff @(posedge clk) begin
    if (hold) begin
      held_ptr_q  <= write_ptr_q;
      held_data_q <= write_data;
    end
  end

  assign free = free_q;

  // The stored count never passes 512, so its top bit alone marks a full
  // FIFO, the same cycles as a free count of 0.
  assign full = stored_q[9];

  // ---------------------------------------------------------------------------
  // SRAM requests
  // ---------------------------------------------------------------------------

  logic [1:0]       read_on;
  logic [1:0]       held_on;
  logic [1:0]       write_on;
  logic [1:0]       men_q;
  logic [1:0]       wen_q;
  logic [1:0]       ren_q;
  logic [1:0][7:0]  addr_q;
  logic [1:0][63:0] din_q;
  logic [1:0][63:0] dout;

  for (genvar s = 0; s < 2; s++) begin : g_request
    assign read_on[s]  = ram_read && read_ptr_q[0] == 1'(s);
    assign held_on[s]  = held_q && held_ptr_q[0] == 1'(s);
    assign write_on[s] = held_on[s] || (write_now && write_ptr_q[0] == 1'(s));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= 2'b00;
      wen_q <= 2'b00;
      ren_q <= 2'b00;
    end else begin
      men_q <= read_on | write_on;
      wen_q <= write_on;
      ren_q <= read_on;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (read_on[s]) begin
        addr_q[s] <= read_ptr_q[8:1];
      end else if (held_on[s]) begin
        addr_q[s] <= held_ptr_q[8:1];
      end else begin
        addr_q[s] <= write_ptr_q[8:1];
      end

      din_q[s] <= held_on[s] ? held_data_q : write_data;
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

  // A held word always finds its SRAM free in the next cycle.
  assert property (@(posedge clk) disable iff (!rst_n)
    held_q |-> !read_on[held_ptr_q[0]]);

  assert property (@(posedge clk) disable iff (!rst_n)
    !(write_on[0] && read_on[0]) && !(write_on[1] && read_on[1]));

  assert property (@(posedge clk) disable iff (!rst_n)
    held_q && write_now |-> write_ptr_q[0] != held_ptr_q[0]);

endmodule
