module spgemm_reset_control (
  input  logic       clk,
  input  logic       rst_n,

  output logic       reset_sample_n,
  output logic [7:0] tile_reset_n,
  output logic       distributor_reset_n,
  output logic       collector_reset_n,
  output logic       register_reset_n
);

  // With these counts the tile logic sees its last reset edge at R1 + 5, after its own stage, and the top logic at
  // R1 + 15. Any low sample restarts the count, so a one-cycle pulse holds the tiles for four edges.
  localparam logic [3:0] TILE_RELEASE = 4'd3;
  localparam logic [3:0] CORE_RELEASE = 4'd14;

  // The registers hold the reset as a one, so that a register that powers up
  // at one keeps its logic in reset until the first sample is taken.
  logic       reset_sample;
  logic [3:0] release_count;
  logic       tile_release;
  logic       core_release;
  logic [7:0] tile_reset;
  logic       distributor_reset;
  logic       collector_reset;
  logic       register_reset;

  always_ff @(posedge clk) begin
    reset_sample <= ~rst_n;
  end

  assign reset_sample_n = ~reset_sample;

  always_ff @(posedge clk) begin
    if (reset_sample) begin
      release_count <= 4'd0;
    end else if (release_count != 4'hF) begin
      release_count <= release_count + 4'd1;
    end
  end

  assign tile_release = ~reset_sample & (release_count >= TILE_RELEASE);
  assign core_release = ~reset_sample & (release_count >= CORE_RELEASE);

  // One register per tile, placed near its tile. Synthesis merges registers
  // with equal inputs, so each one is kept.
  for (genvar t = 0; t < 8; t++) begin : g_tile_reset
    (* keep *) always_ff @(posedge clk) begin
      tile_reset[t] <= ~tile_release;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    distributor_reset <= ~core_release;
    collector_reset   <= ~core_release;
    register_reset    <= ~core_release;
  end

  assign tile_reset_n        = ~tile_reset;
  assign distributor_reset_n = ~distributor_reset;
  assign collector_reset_n   = ~collector_reset;
  assign register_reset_n    = ~register_reset;

endmodule
