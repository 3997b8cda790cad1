module spgemm_output_writer (
  input  logic             clk,
  input  logic             rst_n,

  // load that starts computing
  input  logic             start,
  input  logic [4:0]       rows,
  input  logic [4:0]       cols,
  input  logic             error,
  output logic             bank_free,

  // one result per pair
  input  logic             result_valid,
  input  logic [7:0]       result_index,
  input  logic [31:0]      result_value,
  output logic             done,

  // result banks
  output logic [1:0]       bank_enable,
  output logic [1:0]       bank_write,
  output logic [1:0][7:0]  bank_address,
  output logic [31:0]      bank_data,
  input  logic [1:0][31:0] bank_read_data,

  // pull
  input  logic             request,
  output logic             ready,
  output logic             word_valid,
  output logic [31:0]      word_data,
  output logic             word_last,
  output logic             word_error,
  output logic             held
);

  // bank state
  logic            filling;
  logic            fill_bank;
  logic            drain_bank;
  logic            pulling;
  logic [1:0]      bank_full;
  logic [1:0][4:0] bank_rows;
  logic [1:0][4:0] bank_cols;
  logic [1:0]      bank_error;

  // Results arrive in pair order, so a row and column count of the written results reaches the load's last
  // pair exactly when rows * cols results have been written.
  logic       write_valid;
  logic [3:0] written_row;
  logic [3:0] written_col;
  logic [3:0] last_row;
  logic [3:0] last_col;
  logic       row_end;

  assign bank_free   = !bank_full[fill_bank];
  assign write_valid = result_valid && filling;
  assign row_end     = written_col == last_col;
  assign done        = write_valid && row_end && written_row == last_row;

  // pull
  logic       accept;
  logic       in_range;
  logic [7:0] pull_count;

  assign accept   = request && (pulling || bank_full[drain_bank]);
  assign in_range = {1'b0, pull_count[7:4]} < bank_rows[drain_bank] && {1'b0, pull_count[3:0]} < bank_cols[drain_bank];
  assign ready    = bank_full[drain_bank] && !pulling && !request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling    <= 1'b0;
      fill_bank  <= 1'b0;
      drain_bank <= 1'b0;
      pulling    <= 1'b0;
      bank_full  <= 2'b00;
      pull_count <= 8'd0;
    end else begin
      if (start) begin
        filling <= 1'b1;
      end else if (done) begin
        filling               <= 1'b0;
        bank_full[fill_bank]  <= 1'b1;
        fill_bank             <= !fill_bank;
      end

      if (accept) begin
        pull_count <= pull_count + 8'd1;
        pulling    <= pull_count != 8'd255;
        if (pull_count == 8'd255) begin
          bank_full[drain_bank] <= 1'b0;
          drain_bank            <= !drain_bank;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      written_row           <= 4'd0;
      written_col           <= 4'd0;
      last_row              <= 4'(rows - 5'd1);
      last_col              <= 4'(cols - 5'd1);
      bank_rows[fill_bank]  <= rows;
      bank_cols[fill_bank]  <= cols;
      bank_error[fill_bank] <= error;
    end else if (write_valid) begin
      written_col <= row_end ? 4'd0 : written_col + 4'd1;
      written_row <= written_row + 4'(row_end);
    end
  end

  // bank ports: a bank is either filling or draining, and words outside the load are not read
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_write[b]   = write_valid && fill_bank == 1'(b);
      bank_enable[b]  = bank_write[b] || (accept && in_range && drain_bank == 1'(b));
      bank_address[b] = bank_write[b] ? result_index : pull_count;
    end
  end

  assign bank_data = result_value;

  // read pipeline, three cycles to the bank's output register
  logic [3:1] read_valid;
  logic [3:1] read_zero;
  logic [3:1] read_last;
  logic [3:1] read_error;
  logic [3:1] read_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 3'b000;
    end else begin
      read_valid <= {read_valid[2:1], accept};
    end
  end

  always_ff @(posedge clk) begin
    read_zero  <= {read_zero[2:1], !in_range};
    read_last  <= {read_last[2:1], pull_count == 8'd255};
    read_error <= {read_error[2:1], bank_error[drain_bank]};
    read_bank  <= {read_bank[2:1], drain_bank};
  end

  // entries outside the load read as +0.0
  assign word_valid = read_valid[3];
  assign word_data  = (read_valid[3] && !read_zero[3]) ? bank_read_data[read_bank[3]] : 32'd0;
  assign word_last  = read_valid[3] && read_last[3];
  assign word_error = read_valid[3] && read_error[3];
  assign held       = bank_full != 2'b00 || read_valid != 3'b000;

  `ifndef SYNTHESIS
  // Simulation only: the checks start after four consecutive cycles of reset,
  // the shortest reset that a tile gets. A gate-level run of the engine starts
  // every register at random, so the reset registers can present a shorter low
  // run ahead of the real reset while the logic around this unit is still at
  // random values.
  logic [1:0] reset_cycles = 2'd0;
  logic       checks_armed = 1'b0;
  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= 2'd0;
    end else if (reset_cycles != 2'd3) begin
      reset_cycles <= reset_cycles + 2'd1;
    end else begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (!result_valid || filling) else $error("output writer: result with no load computing");
      assert (!write_valid || result_index == {written_row, written_col}) else $error("output writer: result out of pair order");
      assert (!start || (!filling && bank_free)) else $error("output writer: start without a free result bank");
      assert (!request || accept) else $error("output writer: request with no full result bank");
    end
  end
  `endif

endmodule
