// Idle sequencer: drains the row flow, closes the partition clock gates and restarts them under reset.
module otl_idle
  import otl_pkg::*;
#(
  parameter int PARTS        = 6,
  parameter int DRAIN_CYCLES = 2 + SLICES + LOGICAL_LANES + 8,
  parameter int WAKE_CYCLES  = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,        // top copy of the core reset
  input  logic                 rst_sync_n,   // core reset ahead of distribution

  input  logic                 port_enable,  // CONTROL.ENABLE
  input  logic [PHY_LANES-1:0] los,          // synchronized loss of signal
  input  logic                 quiet,        // deskew controller has no row in flight

  output logic                 idle,         // stop request and STATUS.IDLE
  output logic [PARTS-1:0]     gate_en,
  output logic [PARTS-1:0]     part_rst_n
);

  localparam int COUNT_BITS = $clog2(DRAIN_CYCLES > WAKE_CYCLES ? DRAIN_CYCLES : WAKE_CYCLES);

  typedef enum logic [2:0] {
    RUNNING,
    STOPPING,
    DRAINING,
    GATED,
    WAKING
  } idle_state_t;

  idle_state_t           state;
  idle_state_t           state_next;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic                  idle_request;

  assign idle_request = !port_enable || (&los);

  // SEQUENCE
  // Quiet is trusted only from the second cycle of stopping, once the
  // controller has seen the stop request, because a row it started in the
  // first cycle may not show in quiet yet.
  always_comb begin
    state_next = state;
    count_next = count;

    case (state)
      RUNNING: begin
        if (idle_request) begin
          state_next = STOPPING;
          count_next = '0;
        end
      end

      STOPPING: begin
        if (count == '0) begin
          count_next = COUNT_BITS'(1);
        end else if (quiet) begin
          state_next = DRAINING;
          count_next = '0;
        end
      end

      DRAINING: begin
        if (count == COUNT_BITS'(DRAIN_CYCLES - 1)) begin
          state_next = GATED;
          count_next = '0;
        end else begin
          count_next = count + 1'b1;
        end
      end

      GATED: begin
        if (!idle_request) begin
          state_next = WAKING;
          count_next = '0;
        end
      end

      WAKING: begin
        if (count == COUNT_BITS'(WAKE_CYCLES - 1)) begin
          state_next = RUNNING;
          count_next = '0;
        end else begin
          count_next = count + 1'b1;
        end
      end

      default: begin
        state_next = RUNNING;
        count_next = '0;
      end
    endcase

    if (!rst_n) begin
      state_next = RUNNING;
      count_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    state <= state_next;
    count <= count_next;
    idle  <= state_next != RUNNING;
  end

  // GATE ENABLES AND PARTITION RESETS
  // These follow the synchronized reset directly, one cycle ahead of the
  // sequencer's own reset, so a core reset opens every gate in the same cycle
  // as it reaches the partitions, also from the gated state.
  for (genvar p = 0; p < PARTS; p++) begin : g_part
    (* keep *) always_ff @(posedge clk) begin
      gate_en[p]    <= !rst_sync_n || state_next != GATED;
      part_rst_n[p] <= rst_sync_n && state_next != WAKING;
    end
  end

endmodule
