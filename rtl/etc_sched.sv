// =============================================================================
// etc_sched.sv: block hand-off, slot counter and stage strobes
// =============================================================================

module etc_sched #(
  parameter  int LANES      = etc_pkg::LANES,
  localparam int GROUP_BITS = $clog2(8 / LANES)
) (
  input  logic                             clk,
  input  logic                             root_clk,
  input  logic                             reset,

  // hand-off
  input  logic                             handoff,
  output logic                             feed_ready,
  output logic                             load_levels,
  output logic                             load_current,
  input  logic [1:0]                       delta_ok,

  // issue, one registered copy per lane
  output logic [LANES-1:0]                 issue_valid,
  output logic [LANES-1:0][2:0]            issue_candidate,
  output logic [LANES-1:0][2:0]            issue_table,
  output logic [LANES-1:0][GROUP_BITS-1:0] issue_group,

  // slot of the accumulator's sum register
  output logic                             tag_first_group,
  output logic                             tag_last_group,
  output logic [2:0]                       tag_table,
  output logic [2:0]                       tag_candidate,

  // end-of-block strobes
  output logic                             take_colors,
  output logic                             take_entries,
  output logic                             stage_busy
);

  localparam int SLOT_BITS  = 6 + GROUP_BITS;
  localparam int LAST_SLOT  = (1 << SLOT_BITS) - 1;

  // Cycles from the slot counter to the accumulator's sum register: issue,
  // operands, four lane stages and the sum.
  localparam int SUM_DELAY  = 7;

  // ---------------------------------------------------------------------------
  // Hand-off and slot counter, on the ungated clock
  // ---------------------------------------------------------------------------
  logic                 buffer_full;
  logic                 active;
  logic [SLOT_BITS-1:0] slot;
  logic                 last_slot;
  logic                 start;

  // The buffered block can start once its levels are registered, one cycle
  // after load_levels.
  assign last_slot = slot == SLOT_BITS'(LAST_SLOT);
  assign start     = buffer_full & !load_levels & (!active | last_slot);

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_full <= 1'b0;
      load_levels <= 1'b0;
      feed_ready  <= 1'b0;
      active      <= 1'b0;
      slot        <= '0;
    end else begin
      buffer_full <= handoff | (buffer_full & !start);
      load_levels <= handoff;
      feed_ready  <= !(handoff | (buffer_full & !start));
      active      <= start | (active & !last_slot);
      if (active)
        slot <= slot + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot valid
  // ---------------------------------------------------------------------------
  // Candidate c = 4 * flip + 2 * mode + subblock. Candidates 0 and 1 never
  // depend on delta_ok, so the current block's flags are loaded in time
  // although they arrive one cycle after its first slot.
  logic [2:0]            slot_candidate;
  logic [2:0]            slot_table;
  logic [GROUP_BITS-1:0] slot_group;
  logic                  slot_valid;

  assign slot_candidate = slot[SLOT_BITS-1 -: 3];
  assign slot_table     = slot[GROUP_BITS +: 3];
  assign slot_group     = slot[GROUP_BITS-1:0];
  assign slot_valid     = active & (!slot_candidate[1] | delta_ok[slot_candidate[2]]);

  // ---------------------------------------------------------------------------
  // Issue registers, on the root clock
  // ---------------------------------------------------------------------------
  always_ff @(posedge root_clk) begin
    if (reset) begin
      issue_valid  <= '0;
      load_current <= 1'b0;
    end else begin
      issue_valid  <= {LANES{slot_valid}};
      load_current <= start;
    end
  end

  always_ff @(posedge root_clk) begin
    issue_candidate <= {LANES{slot_candidate}};
    issue_table     <= {LANES{slot_table}};
    issue_group     <= {LANES{slot_group}};
  end

  // ---------------------------------------------------------------------------
  // Accumulator slot and end-of-block strobes
  // ---------------------------------------------------------------------------
  // The active bit is delayed to the sum register, and a second counter
  // follows the slot counter there. Both run whatever the slots' validity,
  // so the end-of-block strobe also leaves after skipped final candidates.
  logic [SUM_DELAY:1]   active_delay;
  logic [SLOT_BITS-1:0] sum_slot;
  logic                 sum_block_end;
  logic                 entries_due;

  assign sum_block_end = active_delay[SUM_DELAY] & (sum_slot == SLOT_BITS'(LAST_SLOT));

  always_ff @(posedge root_clk) begin
    if (reset) begin
      active_delay <= '0;
      sum_slot     <= '0;
      take_colors  <= 1'b0;
      entries_due  <= 1'b0;
      take_entries <= 1'b0;
    end else begin
      active_delay <= {active_delay[SUM_DELAY-1:1], active};
      if (active_delay[SUM_DELAY])
        sum_slot <= sum_slot + 1'b1;
      take_colors  <= active & last_slot;
      entries_due  <= sum_block_end;
      take_entries <= entries_due;
    end
  end

  assign tag_candidate   = sum_slot[SLOT_BITS-1 -: 3];
  assign tag_table       = sum_slot[GROUP_BITS +: 3];
  assign tag_first_group = sum_slot[GROUP_BITS-1:0] == '0;
  assign tag_last_group  = sum_slot[GROUP_BITS-1:0] == '1;

  assign stage_busy = handoff | buffer_full | active | load_levels | load_current
                    | (|issue_valid) | (|active_delay) | take_colors | entries_due | take_entries;

endmodule
