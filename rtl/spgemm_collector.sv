module spgemm_collector (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic [7:0]   res_ready,
  output logic [7:0]   res_request,
  input  logic [7:0]   res_valid,
  input  logic [255:0] res_data,
  input  logic [7:0]   res_last,
  input  logic [7:0]   res_error,

  output logic         m_axis_result_tvalid,
  input  logic         m_axis_result_tready,
  output logic [127:0] m_axis_result_tdata,
  output logic         m_axis_result_tlast,
  output logic [2:0]   m_axis_result_tid,
  output logic [0:0]   m_axis_result_tuser,

  output logic [7:0]   packet_active,
  output logic         packet_sent,
  output logic [7:0]   result_error
);

  // Four rows of four words per slot cover the eight-cycle request round trip, one row being filled and one waiting
  // for its turn, so no slot stalls while all four take their turns at the output. Rows are indexed {slot, row}.
  localparam int SLOTS = 4;
  localparam int ROWS  = 4;
  localparam int WORDS = 4 * ROWS;

  // pulls in progress
  logic [SLOTS-1:0] slot_busy;
  logic [SLOTS-1:0] slot_requesting;
  logic [2:0]       slot_tile [SLOTS];
  logic [7:0]       issue_count [SLOTS];
  logic [7:0]       receive_count [SLOTS];
  logic [4:0]       reserved [SLOTS];
  logic [2:0]       complete_rows [SLOTS];
  logic [1:0]       read_row [SLOTS];
  logic [SLOTS-1:0] issue;
  logic [SLOTS-1:0] row_in;
  logic [SLOTS-1:0] row_out;
  logic [SLOTS-1:0] row_chosen;
  logic [4:0]       reserved_kept [SLOTS];
  logic [4:0]       reserved_left [SLOTS];
  logic [2:0]       rows_kept [SLOTS];
  logic [2:0]       rows_left [SLOTS];
  logic [7:0]       request_next;

  // band registers
  logic [7:0]       request_issued;
  logic [7:0]       ready_band;
  logic [SLOTS-1:0] return_valid;
  logic [31:0]      return_data [SLOTS];
  logic [SLOTS-1:0] return_last;
  logic [SLOTS-1:0] return_error;

  // word buffers and row tags
  logic [127:0]            row_data [SLOTS*ROWS];
  logic [2:0]              row_tile [SLOTS*ROWS];
  logic [SLOTS*ROWS-1:0]   row_first;
  logic [SLOTS*ROWS-1:0]   row_last;
  logic [SLOTS*ROWS-1:0]   row_error;
  logic [3:0]              write_row [SLOTS];
  logic [127:0]            head_data [SLOTS];
  logic [5:0]              head_tags [SLOTS];

  // slot assignment
  logic [7:0]       eligible;
  logic [2:0]       assign_pointer;
  logic             assign_found;
  logic [2:0]       assign_tile;
  logic             slot_found;
  logic [1:0]       free_slot;
  logic             start_pull;

  // output choice
  logic [1:0]       output_pointer;
  logic             output_found;
  logic [1:0]       output_slot;
  logic             output_free;
  logic             output_load;
  logic             output_clk;
  logic             output_error;
  logic             handshake;

  // request issue
  always_comb begin
    request_next = '0;
    for (int s = 0; s < SLOTS; s++) begin
      issue[s] = slot_requesting[s] & (reserved[s] != 5'(WORDS));
      for (int t = 0; t < 8; t++) begin
        request_next[t] = request_next[t] | (issue[s] & (slot_tile[s] == 3'(t)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_issued <= '0;
      res_request    <= '0;
    end else begin
      request_issued <= request_next;
      res_request    <= request_issued;
    end
  end

  // returning words, selected per slot near the middle of the band
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_band   <= '0;
      return_valid <= '0;
    end else begin
      ready_band <= res_ready;
      for (int s = 0; s < SLOTS; s++) begin
        return_valid[s] <= slot_busy[s] & res_valid[slot_tile[s]];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      return_data[s]  <= res_data[32*slot_tile[s] +: 32];
      return_last[s]  <= res_last[slot_tile[s]];
      return_error[s] <= res_error[slot_tile[s]];
    end
  end

  // word buffers, one gate per word
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    for (genvar r = 0; r < ROWS; r++) begin : g_row
      for (genvar l = 0; l < 4; l++) begin : g_lane
        logic        word_clk;
        logic [31:0] word;

        spgemm_clock_gate u_word_gate (
          .clk         (clk),
          .enable      (return_valid[s] & (receive_count[s][3:0] == 4'(4 * r + l))),
          .test_enable (test_enable),
          .gated_clk   (word_clk)
        );

        always_ff @(posedge word_clk) begin
          word <= return_data[s];
        end
      end

      assign row_data[ROWS*s+r] = {g_lane[3].word, g_lane[2].word, g_lane[1].word, g_lane[0].word};
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      write_row[s] = {2'(s), receive_count[s][3:2]};
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (return_valid[s] & (receive_count[s][1:0] == 2'd0)) begin
        row_tile[write_row[s]]  <= slot_tile[s];
        row_first[write_row[s]] <= receive_count[s][7:2] == 6'd0;
        row_last[write_row[s]]  <= receive_count[s][7:2] == 6'd63;
        row_error[write_row[s]] <= return_error[s];
      end
    end
  end

  // round-robin choice of a tile for a free slot
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      eligible[t] = ready_band[t] & ~packet_active[t];
    end

    assign_found = 1'b0;
    assign_tile  = 3'd0;
    for (int i = 0; i < 8; i++) begin
      if (!assign_found && eligible[assign_pointer + 3'(i)]) begin
        assign_found = 1'b1;
        assign_tile  = assign_pointer + 3'(i);
      end
    end

    slot_found = 1'b0;
    free_slot  = 2'd0;
    for (int s = 0; s < SLOTS; s++) begin
      if (!slot_found && !slot_busy[s]) begin
        slot_found = 1'b1;
        free_slot  = 2'(s);
      end
    end

    start_pull = assign_found & slot_found;
  end

  // Each slot's oldest row is selected from registers alone, in parallel with the round-robin choice, so that only
  // a four-way select follows the arbiter on the way to the output register.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      head_data[s] = row_data[{2'(s), read_row[s]}];
      head_tags[s] = {row_error[{2'(s), read_row[s]}], row_last[{2'(s), read_row[s]}],
                      row_first[{2'(s), read_row[s]}], row_tile[{2'(s), read_row[s]}]};
    end
  end

  // round-robin choice of a complete row for the output
  always_comb begin
    output_found = 1'b0;
    output_slot  = 2'd0;
    for (int i = 0; i < SLOTS; i++) begin
      if (!output_found && (complete_rows[output_pointer + 2'(i)] != 3'd0)) begin
        output_found = 1'b1;
        output_slot  = output_pointer + 2'(i);
      end
    end
  end

  assign output_free = ~m_axis_result_tvalid | m_axis_result_tready;
  assign output_load = output_free & output_found;
  assign handshake   = m_axis_result_tvalid & m_axis_result_tready;

  // m_axis_result_tready arrives late in the cycle, so each slot's counts are
  // computed for both outcomes and the departing row selects between them last.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      row_in[s]        = return_valid[s] & (receive_count[s][1:0] == 2'd3);
      row_chosen[s]    = output_found & (output_slot == 2'(s));
      row_out[s]       = row_chosen[s] & output_free;
      reserved_kept[s] = reserved[s] + {4'd0, issue[s]};
      reserved_left[s] = reserved_kept[s] - 5'd4;
      rows_kept[s]     = complete_rows[s] + {2'd0, row_in[s]};
      rows_left[s]     = rows_kept[s] - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!rst_n) begin
        slot_busy[s]       <= 1'b0;
        slot_requesting[s] <= 1'b0;
        issue_count[s]     <= 8'd0;
        receive_count[s]   <= 8'd0;
        reserved[s]        <= 5'd0;
        complete_rows[s]   <= 3'd0;
        read_row[s]        <= 2'd0;
      end else begin
        if (issue[s]) begin
          issue_count[s] <= issue_count[s] + 8'd1;
          if (issue_count[s] == 8'd255) begin
            slot_requesting[s] <= 1'b0;
          end
        end

        if (return_valid[s]) begin
          receive_count[s] <= receive_count[s] + 8'd1;
          if (receive_count[s] == 8'd255) begin
            slot_busy[s] <= 1'b0;
          end
        end

        reserved[s]      <= row_out[s] ? reserved_left[s] : reserved_kept[s];
        complete_rows[s] <= row_out[s] ? rows_left[s] : rows_kept[s];
        if (row_out[s]) begin
          read_row[s] <= read_row[s] + 2'd1;
        end

        if (start_pull & (free_slot == 2'(s))) begin
          slot_busy[s]       <= 1'b1;
          slot_requesting[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_pull) begin
      slot_tile[free_slot] <= assign_tile;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_active  <= '0;
      assign_pointer <= 3'd0;
      output_pointer <= 2'd0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        if (handshake & m_axis_result_tlast & (m_axis_result_tid == 3'(t))) begin
          packet_active[t] <= 1'b0;
        end
        if (start_pull & (assign_tile == 3'(t))) begin
          packet_active[t] <= 1'b1;
        end
      end

      if (start_pull) begin
        assign_pointer <= assign_tile + 3'd1;
      end
      if (output_load) begin
        output_pointer <= output_slot + 2'd1;
      end
    end
  end

  // output register
  spgemm_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    m_axis_result_tdata <= head_data[output_slot];
    output_error        <= head_tags[output_slot][5];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_result_tvalid <= 1'b0;
      m_axis_result_tlast  <= 1'b0;
      m_axis_result_tid    <= 3'd0;
      m_axis_result_tuser  <= 1'b0;
      packet_sent          <= 1'b0;
      result_error         <= '0;
    end else begin
      m_axis_result_tvalid <= output_found | (m_axis_result_tvalid & ~m_axis_result_tready);
      if (output_load) begin
        m_axis_result_tlast <= head_tags[output_slot][4];
        m_axis_result_tuser <= head_tags[output_slot][3];
        m_axis_result_tid   <= head_tags[output_slot][2:0];
      end
      packet_sent <= handshake & m_axis_result_tlast;
      for (int t = 0; t < 8; t++) begin
        result_error[t] <= handshake & m_axis_result_tuser[0] & output_error & (m_axis_result_tid == 3'(t));
      end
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
      for (int s = 0; s < SLOTS; s++) begin
        if (return_valid[s]) begin
          assert (return_last[s] == (receive_count[s] == 8'd255))
            else $error("result word count and last flag disagree");
        end
        assert (!(issue[s] & ~slot_busy[s]))
          else $error("result request from an idle slot");
      end
    end
  end

`endif
endmodule
