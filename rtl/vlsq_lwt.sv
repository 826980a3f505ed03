// Load-wait table

module vlsq_lwt (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // prediction
  input  logic [7:0] lookup_index,
  output logic lookup_wait,

  // training
  input  logic up_valid,
  input  logic [7:0] up_index,
  input  logic down_valid,
  input  logic [7:0] down_index
);

  localparam int GROUPS = 16;
  localparam int GROUP_SIZE = 16;

  logic [255:0][1:0] counter;
  logic up_q;
  logic down_q;
  logic [7:0] up_index_q;
  logic [7:0] down_index_q;
  logic [GROUPS-1:0] group_enable;
  logic [GROUPS-1:0] group_clk;

  assign lookup_wait = counter[lookup_index][1];

  // register the training requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_q <= 1'b0;
      down_q <= 1'b0;
    end else begin
      up_q <= up_valid;
      down_q <= down_valid;
    end
  end

  always_ff @(posedge clk) begin
    up_index_q <= up_index;
    down_index_q <= down_index;
  end

  // open a group's clock for a training update or for reset
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_enable[g] = ~rst_n | (up_q && up_index_q[7:4] == 4'(g)) | (down_q && down_index_q[7:4] == 4'(g));
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    vlsq_clock_gate u_gate (
      .clk(clk),
      .enable(group_enable[g]),
      .test_enable(scan_en),
      .gated_clk(group_clk[g])
    );

    for (genvar c = 0; c < GROUP_SIZE; c++) begin : g_counter
      localparam logic [7:0] INDEX = 8'(g * GROUP_SIZE + c);
      logic up_hit;
      logic down_hit;
      logic [1:0] value;

      assign up_hit = up_q && up_index_q == INDEX;
      assign down_hit = down_q && down_index_q == INDEX;

      // saturate at 0 and 3; an increase and a decrease together cancel
      always_ff @(posedge group_clk[g]) begin
        if (!rst_n) begin
          value <= 2'b01;
        end else if (up_hit && !down_hit && value != 2'b11) begin
          value <= value + 2'b01;
        end else if (down_hit && !up_hit && value != 2'b00) begin
          value <= value - 2'b01;
        end
      end

      assign counter[INDEX] = value;
    end
  end

endmodule
