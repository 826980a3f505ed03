// Youngest hit in the circular store buffer

module vlsq_slice_youngest
  import vlsq_pkg::*;
(
  input logic [STORE_ENTRIES-1:0] hits,
  input logic [STORE_ENTRIES-1:0] below_tail,
  output logic found,
  output logic [5:0] entry
);

  // entries below the tail are younger than those at or above it
  logic [63:0] wrapped_hits;
  logic [63:0] all_hits;
  logic wrapped_found;
  logic [5:0] wrapped_entry;
  logic [5:0] all_entry;

  assign wrapped_hits = 64'(hits & below_tail);
  assign all_hits = 64'(hits);

  vlsq_slice_highest u_wrapped (
    .bits(wrapped_hits),
    .found(wrapped_found),
    .index(wrapped_entry)
  );

  vlsq_slice_highest u_all (
    .bits(all_hits),
    .found(found),
    .index(all_entry)
  );

  assign entry = wrapped_found ? wrapped_entry : all_entry;

endmodule
