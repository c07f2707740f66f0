// =============================================================================
// etdc_ring_slice.sv    Register-ring slice with core-domain handshakes
// =============================================================================

module etdc_ring_slice #(
  parameter  int               WIDTH            = 96,
  parameter  int               CONFIG_BITS      = 48,
  parameter  logic [WIDTH-1:0] CONFIG_RESET     = '0,
  localparam int               STATUS_BITS      = WIDTH - CONFIG_BITS,
  localparam int               CONFIG_PORT_BITS = (CONFIG_BITS > 0) ? CONFIG_BITS : 1
) (
  // Ring domain
  input  logic                        ring_clk,
  input  logic                        ring_rst_n,
  input  logic                        ring_din,
  input  logic                        ring_shift,
  input  logic                        ring_update,
  input  logic                        ring_capture,
  output logic                        ring_dout,

  // Core domain, reset by the ring reset
  input  logic                        core_clk,
  input  logic                        core_ring_rst_n,
  input  logic [STATUS_BITS-1:0]      status,
  output logic [CONFIG_PORT_BITS-1:0] config_core
);

  // ---------------------------------------------------------------------------
  // Shift register
  // ---------------------------------------------------------------------------

  logic [WIDTH-1:0] shift_q;
  logic [WIDTH-1:0] snapshot_q;
  logic             pending_q;
  logic             capture_request;
  logic             capture_grant;
  logic             capture_load;

  // A capture already in flight swallows further requests, because two
  // toggles inside one synchronizer window could cancel out.
  assign capture_request = ring_capture & ~pending_q;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      pending_q <= 1'b0;
      shift_q   <= '0;
    end else begin
      if (capture_request) begin
        pending_q <= 1'b1;
      end else if (capture_load) begin
        pending_q <= 1'b0;
      end

      // Snapshot crosses as a bus: it is stable from the grant until the
      // next request, which the pending flag holds off.
      if (capture_load) begin
        shift_q <= snapshot_q;
      end else if (ring_shift && !ring_capture && !ring_update) begin
        shift_q <= {ring_din, shift_q[WIDTH-1:1]};
      end
    end
  end

  assign ring_dout = shift_q[0];

  // ---------------------------------------------------------------------------
  // Capture handshake
  // ---------------------------------------------------------------------------

  etdc_pulse_sync u_capture_request (
    .src_clk   (ring_clk),
    .src_rst_n (ring_rst_n),
    .src_pulse (capture_request),
    .dst_clk   (core_clk),
    .dst_rst_n (core_ring_rst_n),
    .dst_pulse (capture_grant)
  );

  etdc_pulse_sync u_capture_ack (
    .src_clk   (core_clk),
    .src_rst_n (core_ring_rst_n),
    .src_pulse (capture_grant),
    .dst_clk   (ring_clk),
    .dst_rst_n (ring_rst_n),
    .dst_pulse (capture_load)
  );

  // ---------------------------------------------------------------------------
  // Config registers and core copies
  // ---------------------------------------------------------------------------

  if (CONFIG_BITS > 0) begin : g_config
    logic [CONFIG_BITS-1:0] config_ring_q;
    logic                   update_request;
    logic                   update_load;

    assign update_request = ring_update & ~ring_capture;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
      if (!ring_rst_n) begin
        config_ring_q <= CONFIG_RESET[CONFIG_BITS-1:0];
      end else if (update_request) begin
        config_ring_q <= shift_q[CONFIG_BITS-1:0];
      end
    end

    etdc_pulse_sync u_update (
      .src_clk   (ring_clk),
      .src_rst_n (ring_rst_n),
      .src_pulse (update_request),
      .dst_clk   (core_clk),
      .dst_rst_n (core_ring_rst_n),
      .dst_pulse (update_load)
    );

    // Ring registers are stable for a whole ring cycle after an update, so
    // the core copies take them as a bus.
    always_ff @(posedge core_clk or negedge core_ring_rst_n) begin
      if (!core_ring_rst_n) begin
        config_core <= CONFIG_RESET[CONFIG_BITS-1:0];
      end else if (update_load) begin
        config_core <= config_ring_q;
      end
    end

    always_ff @(posedge core_clk or negedge core_ring_rst_n) begin
      if (!core_ring_rst_n) begin
        snapshot_q <= '0;
      end else if (capture_grant) begin
        snapshot_q <= {status, config_core};
      end
    end
  end else begin : g_no_config
    assign config_core = 1'b0;

    always_ff @(posedge core_clk or negedge core_ring_rst_n) begin
      if (!core_ring_rst_n) begin
        snapshot_q <= '0;
      end else if (capture_grant) begin
        snapshot_q <= status;
      end
    end
  end

endmodule
