// Add-compare-select array and state metrics
module acs_array #(
  parameter int ACS_UNITS = 16,
  parameter int METRIC_BITS = 8
) (
  input  logic                     gated_clk,
  input  logic                     rst_n,
  input  logic [$clog2(64/ACS_UNITS)-1:0] phase,
  input  logic                     last_phase,
  input  logic [3:0]               branch_metric [4],
  output logic [63:0]              decision_word
);

  localparam int STATES = 64;
  localparam int BUTTERFLIES = ACS_UNITS / 2;
  localparam logic [6:0] MASK_X = 7'h4F;
  localparam logic [6:0] MASK_Y = 7'h6D;

  // Slot s of group g (g = s / ACS_UNITS) is read in cycle g of a step.
  // Even slots hold predecessor j, odd slots j + 32, with j = g * BUTTERFLIES + (s % ACS_UNITS) / 2.
  function automatic int slot_state(int slot);
    int group;
    int offset;
    group = slot / ACS_UNITS;
    offset = slot % ACS_UNITS;
    return group * BUTTERFLIES + offset / 2 + 32 * (offset % 2);
  endfunction

  logic [METRIC_BITS-1:0] metric [STATES];
  logic [METRIC_BITS-1:0] shifted [STATES];
  logic [METRIC_BITS-1:0] unit_metric [ACS_UNITS];
  logic [ACS_UNITS-1:0]   unit_decision;
  logic [1:0]             label [ACS_UNITS];

  // label of the branch from predecessor j into new state phase * ACS_UNITS + unit
  always_comb begin
    for (int unit = 0; unit < ACS_UNITS; unit++) begin
      logic [6:0] state;
      state = 7'(int'(phase) * ACS_UNITS + unit);
      label[unit] = {^(state & MASK_X), ^(state & MASK_Y)};
    end
  end

  // butterflies on the head group
  for (genvar unit = 0; unit < ACS_UNITS; unit++) begin : unit_slice
    acs_unit #(
      .METRIC_BITS(METRIC_BITS)
    ) u_acs (
      .metric_zero(metric[2 * (unit / 2)]),
      .metric_one(metric[2 * (unit / 2) + 1]),
      .branch_zero(branch_metric[label[unit]]),
      .branch_one(branch_metric[label[unit] ^ 2'd3]),
      .metric(unit_metric[unit]),
      .decision(unit_decision[unit])
    );
  end

  // shift the groups down and append the new metrics, in state order
  always_comb begin
    for (int slot = 0; slot < STATES - ACS_UNITS; slot++) begin
      shifted[slot] = metric[slot + ACS_UNITS];
    end
    for (int unit = 0; unit < ACS_UNITS; unit++) begin
      shifted[STATES - ACS_UNITS + unit] = unit_metric[unit];
    end
  end

  // reorder into butterfly slots with the last group of a step
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < STATES; slot++) begin
        metric[slot] <= '0;
      end
    end else begin
      for (int slot = 0; slot < STATES; slot++) begin
        metric[slot] <= last_phase ? shifted[slot_state(slot)] : shifted[slot];
      end
    end
  end

  // collect decisions, bit n for new state n
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_word <= '0;
    end else begin
      decision_word <= {unit_decision, decision_word[63:ACS_UNITS]};
    end
  end

endmodule
