module spgemm_distributor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         s_axis_fiber_tvalid,
  output logic         s_axis_fiber_tready,
  input  logic [255:0] s_axis_fiber_tdata,
  input  logic [31:0]  s_axis_fiber_tkeep,
  input  logic         s_axis_fiber_tlast,
  input  logic [2:0]   s_axis_fiber_tdest,
  input  logic [1:0]   s_axis_fiber_tuser,

  input  logic [4:0]   tile_rows,
  input  logic [4:0]   tile_cols,
  input  logic [16:0]  k_dim,

  output logic [7:0]   fib_valid,
  output logic [255:0] fib_data,
  output logic [7:0]   fib_pair_valid,
  output logic         fib_keep_error,
  output logic         fib_last,
  output logic         fib_operand,
  output logic         fib_first,
  output logic         fib_end,
  output logic         fib_close,
  output logic [4:0]   fib_rows,
  output logic [4:0]   fib_cols,
  output logic [16:0]  fib_k_dim,
  input  logic [7:0]   ld_credit,

  output logic [7:0]   free_set,
  output logic [7:0]   open_load,
  output logic         load_opened,
  output logic         beat_dropped,
  output logic         keep_event,
  output logic         cut_event
);

  logic         accept;
  logic [7:0]   pair_valid;
  logic         keep_error;
  logic         input_clk;

  logic         in_valid;
  logic [2:0]   in_tile;
  logic         in_operand;
  logic         in_first;
  logic         in_last;
  logic         in_keep_error;
  logic [7:0]   in_pair_valid;
  logic [255:0] in_data;
  logic [4:0]   in_rows;
  logic [4:0]   in_cols;
  logic [16:0]  in_k_dim;

  // per tile, and per memory at index {tile, operand}
  logic [7:0]   open;
  logic [1:0]   credit [8];
  logic [4:0]   remaining [16];
  logic [15:0]  cadence;
  logic [7:0]   credit_return;

  logic [3:0]   memory;
  logic [4:0]   own_remaining;
  logic [4:0]   other_remaining;
  logic         need_close;
  logic         cadence_busy;
  logic         credit_empty;
  logic         depart;
  logic         stay;
  logic         drop;
  logic         pass;
  logic         load_end;
  logic         transfer;
  logic         band_clk;

  logic [7:0]   here;
  logic [7:0]   open_next;
  logic [1:0]   credit_next [8];
  logic [15:0]  cadence_next;
  logic [4:0]   remaining_next [16];
  logic [15:0]  memory_ready;
  logic [7:0]   tile_can_open;
  logic         ready_if_idle;
  logic         tready_next;
  logic [1:0]   held_cycles;

  // pair valid and keep check at the port
  always_comb begin
    keep_error = 1'b0;
    for (int k = 0; k < 8; k++) begin
      pair_valid[k] = &s_axis_fiber_tkeep[4*k +: 4];
      keep_error    = keep_error | (|s_axis_fiber_tkeep[4*k +: 4] & ~pair_valid[k]);
    end
  end

  assign accept = s_axis_fiber_tvalid & s_axis_fiber_tready;

  // input register
  spgemm_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_enable),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_tile       <= s_axis_fiber_tdest;
    in_operand    <= s_axis_fiber_tuser[0];
    in_first      <= s_axis_fiber_tuser[1];
    in_last       <= s_axis_fiber_tlast;
    in_keep_error <= keep_error;
    in_pair_valid <= pair_valid;
    in_data       <= s_axis_fiber_tdata;
    in_rows       <= tile_rows;
    in_cols       <= tile_cols;
    in_k_dim      <= k_dim;
  end

  // departure of the held beat
  assign memory          = {in_tile, in_operand};
  assign own_remaining   = remaining[memory];
  assign other_remaining = remaining[memory ^ 4'd1];
  assign need_close      = in_valid & in_first & open[in_tile];
  assign cadence_busy    = cadence[memory];
  assign credit_empty    = credit[in_tile] == 2'd0;

  assign depart   = in_valid & ~need_close & ~cadence_busy & ~(in_first & credit_empty);
  assign stay     = in_valid & ~depart;
  assign drop     = ~in_first & (~open[in_tile] | (own_remaining == 5'd0));
  assign pass     = depart & ~drop;
  assign load_end = pass & ~in_first & in_last & (own_remaining == 5'd1) & (other_remaining == 5'd0);
  assign transfer = pass | need_close;

  // per-tile load state
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      here[t] = in_tile == 3'(t);

      open_next[t] = open[t];
      if (need_close & here[t]) begin
        open_next[t] = 1'b0;
      end
      if (depart & in_first & here[t]) begin
        open_next[t] = 1'b1;
      end
      if (load_end & here[t]) begin
        open_next[t] = 1'b0;
      end

      credit_next[t] = credit[t] - {1'b0, depart & in_first & here[t]} + {1'b0, credit_return[t]};

      for (int o = 0; o < 2; o++) begin
        cadence_next[2*t+o] = depart & here[t] & (in_operand == 1'(o));

        remaining_next[2*t+o] = remaining[2*t+o];
        if (depart & in_first & here[t]) begin
          remaining_next[2*t+o] = ((o == 0) ? in_rows : in_cols) - {4'd0, (in_operand == 1'(o)) & in_last};
        end else if (pass & in_last & here[t] & (in_operand == 1'(o))) begin
          remaining_next[2*t+o] = remaining[2*t+o] - 5'd1;
        end
      end
    end
  end

  // readiness at the next edge, from registered state only
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      tile_can_open[t] = ~open_next[t] & (credit_next[t] != 2'd0);
    end
  end

  assign memory_ready  = ~cadence_next;
  assign ready_if_idle = ~stay | (memory_ready[memory] & (~in_first | tile_can_open[in_tile]));

  // The arriving beat's tdest and tuser come late in the cycle, so they only
  // select among readiness computed from registered state: the memory's
  // cadence and, for a first beat, whether its tile can open a load.
  always_comb begin
    if (accept) begin
      tready_next = memory_ready[{s_axis_fiber_tdest, s_axis_fiber_tuser[0]}] & (~s_axis_fiber_tuser[1] | tile_can_open[s_axis_fiber_tdest]);
    end else begin
      tready_next = ready_if_idle;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axis_fiber_tready <= 1'b0;
      in_valid            <= 1'b0;
      open                <= '0;
      cadence             <= '0;
      credit_return       <= '0;
      fib_valid           <= '0;
      load_opened         <= 1'b0;
      beat_dropped        <= 1'b0;
      keep_event          <= 1'b0;
      cut_event           <= 1'b0;
    end else begin
      s_axis_fiber_tready <= tready_next;
      in_valid            <= accept | stay;
      open                <= open_next;
      cadence             <= cadence_next;
      credit_return       <= ld_credit;
      fib_valid           <= {8{transfer}} & here;
      load_opened         <= depart & in_first;
      beat_dropped        <= depart & drop;
      keep_event          <= pass & in_keep_error;
      cut_event           <= need_close;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      if (!rst_n) begin
        credit[t] <= 2'd2;
      end else begin
        credit[t] <= credit_next[t];
      end
    end
  end

  // fiber counts matter only while the tile's load is open
  always_ff @(posedge clk) begin
    for (int m = 0; m < 16; m++) begin
      remaining[m] <= remaining_next[m];
    end
  end

  // mid-band register
  spgemm_clock_gate u_band_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (test_enable),
    .gated_clk   (band_clk)
  );

  always_ff @(posedge band_clk) begin
    fib_data       <= in_data;
    fib_pair_valid <= need_close ? 8'd0 : in_pair_valid;
    fib_keep_error <= ~need_close & in_keep_error;
    fib_last       <= ~need_close & in_last;
    fib_operand    <= in_operand;
    fib_first      <= ~need_close & in_first;
    fib_end        <= load_end;
    fib_close      <= need_close;
    fib_rows       <= in_rows;
    fib_cols       <= in_cols;
    fib_k_dim      <= in_k_dim;
  end

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      free_set[t] = credit[t] != 2'd0;
    end
  end

  assign open_load = open;

  // latency bound of the input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_cycles <= 2'd0;
    end else if (accept) begin
      held_cycles <= 2'd0;
    end else if (stay & (held_cycles != 2'd3)) begin
      held_cycles <= held_cycles + 2'd1;
    end
  end

`ifndef SYNTHESIS
  // Simulation only: the checks below start once this unit's reset has
  // acted. A gate-level start fills every register with random values, and
  // the reset stretcher's own registers can then release this unit's reset
  // before any reset has reached its state.
  logic checks_armed = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) checks_armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n & checks_armed) begin
      assert (!(accept & stay))
        else $error("fiber beat accepted while the held beat stays");
      assert (!(stay & (held_cycles != 2'd0) & ~(in_first & credit_empty & ~need_close & ~cadence_busy)))
        else $error("fiber beat held past its second edge without waiting for a credit");
      for (int t = 0; t < 8; t++) begin
        assert (credit_next[t] != 2'd3)
          else $error("more than two free fiber sets on one tile");
      end
    end
  end

`endif
endmodule
