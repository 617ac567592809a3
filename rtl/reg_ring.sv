// Register ring on ring_clk, with the control and status transfer to clk_core.
// The 160-bit ring shifts from ring_in to ring_out, and ring_load instead copies the control
// words into a shadow, loads the status copy and flips the update toggle. On each flip the core
// takes the shadow into its control registers, captures the status into a hold register and
// flips the status toggle. The ring side copies the hold register when it sees that toggle flip.

module reg_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in,
  input  logic        ring_load,
  output logic        ring_out,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        out_en,
  output logic        loop_en,
  output logic        soft_rst_video,
  output logic        soft_rst_core,
  output logic        mbist_start,
  output logic [7:0]  min_peak,
  output logic [2:0]  ambiguity,
  output logic [15:0] gain,
  output logic [15:0] loop_gains,
  output logic [15:0] phase_offset,
  input  logic [7:0]  drops,
  input  logic [7:0]  repeats,
  input  logic [7:0]  discards,
  input  logic        locked,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic        mbist_pass,
  input  logic        mbist_refused,
  input  logic [2:0]  accepted,
  input  logic [2:0]  ambiguous,
  input  logic [9:0]  mbist_fail,
  input  logic [27:12] corr_phase_applied,
  input  logic [15:0] corr_nl_applied,
  input  logic [15:0] residual
);

  // Control fields, CTRL followed by GAIN, LOOP_GAINS and PHASE_OFFSET
  localparam int CONTROL_BITS = 64;

  // Status fields, COUNTS, STATUS, word 6 without its zero bits 12:10, CORR_PHASE, CORR_NL and RESIDUAL
  localparam int STATUS_BITS = 93;

  localparam logic [CONTROL_BITS-1:0] CONTROL_RESET = {8'h01, 3'b000, 5'b00000, 16'hE000, 16'h019B, 16'h0000};

  logic [159:0] ring;
  logic [CONTROL_BITS-1:0] shadow;
  logic [STATUS_BITS-1:0] status_copy;
  logic [CONTROL_BITS-1:0] control;
  logic [STATUS_BITS-1:0] status_hold;
  logic update_toggle;
  logic status_toggle;

  // Ring side
  logic status_synced;
  logic status_seen;
  logic status_flip;
  logic shadow_clk;

  assign ring_out = ring[159];

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring <= '0;
      update_toggle <= 1'b0;
    end else if (ring_load) begin
      ring[95:0] <= {status_copy[92:58], 3'd0, status_copy[57:0]};
      update_toggle <= ~update_toggle;
    end else begin
      ring <= {ring[158:0], ring_in};
    end
  end

  // The shadow's reset value never reaches the control registers, since a load always comes first
  clock_gate u_gate_shadow (
    .clk(ring_clk),
    .en(ring_load),
    .scan_en(scan_en),
    .gclk(shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      shadow <= '0;
    end else begin
      shadow <= ring[159:96];
    end
  end

  sync_2ff u_sync_status (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(status_toggle),
    .q(status_synced)
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_seen <= 1'b0;
    end else begin
      status_seen <= status_synced;
    end
  end

  assign status_flip = status_synced ^ status_seen;

  // The hold register is stable from the status toggle until the next ring_load
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_copy <= '0;
    end else if (status_flip) begin
      status_copy <= status_hold;
    end
  end

  // Core side
  logic update_synced;
  logic update_seen;
  logic update_flip;
  logic hold_clk;

  sync_2ff u_sync_update (
    .clk(clk),
    .rst_n(rst_n),
    .d(update_toggle),
    .q(update_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_seen <= 1'b0;
      status_toggle <= 1'b0;
    end else begin
      update_seen <= update_synced;
      status_toggle <= status_toggle ^ update_flip;
    end
  end

  assign update_flip = update_synced ^ update_seen;

  // The shadow is stable from the update toggle until the next ring_load
  logic control_clk;

  clock_gate u_gate_control (
    .clk(clk),
    .en(update_flip),
    .scan_en(scan_en),
    .gclk(control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= CONTROL_RESET;
    end else if (update_flip) begin
      control <= shadow;
    end
  end

  // The hold register's reset value never reaches the ring, since a capture always comes first
  clock_gate u_gate_hold (
    .clk(clk),
    .en(update_flip),
    .scan_en(scan_en),
    .gclk(hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_hold <= '0;
    end else begin
      status_hold <= {repeats, drops, accepted, mbist_refused, mbist_pass, mbist_done, mbist_busy,
                      locked, discards, ambiguous, mbist_fail, corr_phase_applied, corr_nl_applied, residual};
    end
  end

  assign min_peak = control[63:56];
  assign ambiguity = control[55:53];
  assign mbist_start = control[52];
  assign soft_rst_core = control[51];
  assign soft_rst_video = control[50];
  assign loop_en = control[49];
  assign out_en = control[48];
  assign gain = control[47:32];
  assign loop_gains = control[31:16];
  assign phase_offset = control[15:0];

  // Checks
  logic in_reset;

  assign in_reset = ~rst_n;

  a_control_phase: assert property (@(posedge clk) disable iff (in_reset) !update_flip |=> $stable(control));

endmodule
