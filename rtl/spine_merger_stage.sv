// ============================================================================
// spine_merger_stage.sv  Coded-bus stage between a lane and the merger
// ============================================================================

// The lane registers in_ready before use. It sends a word in cycle t only if
// in_ready was high in cycle t-2, and every word it sends is taken, so two
// words can still arrive after in_ready falls. Four entries hold those and
// keep one word a cycle flowing. The head entry is the output register.
module spine_merger_stage #(
  parameter int WIDTH = 65
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int DEPTH = 4;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [2:0]       count;
  logic [2:0]       count_next;
  logic             ready_previous;
  logic             pop;

  assign pop        = out_valid & out_ready;
  assign count_next = count + {2'd0, in_valid} - {2'd0, pop};
  assign out_data   = entry[0];

  // --------------------------------------------------------------------------
  // Occupancy and credit
  // --------------------------------------------------------------------------

  // A new permit is given only if the entries left cover it and the two
  // permits still in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count          <= '0;
      out_valid      <= 1'b0;
      in_ready       <= 1'b0;
      ready_previous <= 1'b0;
    end else begin
      count          <= count_next;
      out_valid      <= (count_next != 3'd0);
      in_ready       <= ({1'b0, count_next} + {3'd0, in_ready} + {3'd0, ready_previous}) < 4'(DEPTH);
      ready_previous <= in_ready;
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  // Entries shift toward the head on a pop, and a new word lands behind the
  // last one held
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic shift;
    logic land;

    assign land  = in_valid & (pop ? (count == 3'(index + 1)) : (count == 3'(index)));
    assign shift = pop & (index < DEPTH - 1);

    always_ff @(posedge clk) begin
      if (land)
        entry[index] <= in_data;
      else if (shift)
        entry[index] <= entry[(index + 1) % DEPTH];
    end
  end

endmodule
