module spgemm_register_file #(
  parameter int INTERSECTION_WIDTH = 4
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            reset_sample_n,

  // accesses from the register port
  input  logic            request,
  input  logic            request_write,
  input  logic [9:0]      request_address,
  input  logic [31:0]     request_data,
  input  logic [3:0]      request_strobe,
  output logic            acknowledge,
  output logic [31:0]     response_data,
  output logic            response_error,
  output logic            register_ready,

  // load dimensions
  output logic [4:0]      tile_rows,
  output logic [4:0]      tile_cols,
  output logic [16:0]     k_dim,

  // tile status
  input  logic [7:0]      sts_computing,
  input  logic [7:0]      sts_loading,
  input  logic [7:0]      sts_result_held,
  input  logic [23:0]     sts_products,
  input  logic [7:0]      sts_short,
  input  logic [7:0]      sts_order,
  input  logic [7:0]      sts_capacity,

  // distributor and collector events
  input  logic [7:0]      free_set,
  input  logic [7:0]      open_load,
  input  logic            load_opened,
  input  logic            beat_dropped,
  input  logic            keep_event,
  input  logic            cut_event,
  input  logic [7:0]      packet_active,
  input  logic            packet_sent,
  input  logic [7:0]      result_error_event
);

  localparam logic [9:0] ADDRESS_ID            = 10'h000;
  localparam logic [9:0] ADDRESS_CONFIG        = 10'h001;
  localparam logic [9:0] ADDRESS_TILE_ROWS     = 10'h004;
  localparam logic [9:0] ADDRESS_TILE_COLS     = 10'h005;
  localparam logic [9:0] ADDRESS_K_DIM         = 10'h006;
  localparam logic [9:0] ADDRESS_STATUS        = 10'h008;
  localparam logic [9:0] ADDRESS_ERROR         = 10'h009;
  localparam logic [9:0] ADDRESS_RESULT_ERROR  = 10'h00A;
  localparam logic [9:0] ADDRESS_LOADS         = 10'h00C;
  localparam logic [9:0] ADDRESS_PACKETS       = 10'h00D;
  localparam logic [9:0] ADDRESS_PRODUCTS      = 10'h00E;
  localparam logic [9:0] ADDRESS_BUSY_CYCLES   = 10'h00F;
  localparam logic [9:0] ADDRESS_DROPPED_BEATS = 10'h010;

  localparam logic [31:0] IDENTIFICATION = 32'h5350_4701;
  localparam logic [31:0] CONFIGURATION  = {20'd0, 4'(INTERSECTION_WIDTH), 8'd8};

  localparam int LOADS         = 0;
  localparam int PACKETS       = 1;
  localparam int PRODUCTS      = 2;
  localparam int BUSY_CYCLES   = 3;
  localparam int DROPPED_BEATS = 4;

  logic             ready_level;
  logic             access;
  logic             write_access;
  logic [31:0]      byte_mask;
  logic [31:0]      rows_merged;
  logic [31:0]      cols_merged;
  logic [31:0]      k_dim_merged;
  logic             rows_in_range;
  logic             cols_in_range;
  logic             k_dim_in_range;
  logic             mapped;
  logic             writable;
  logic             write_refused;
  logic [31:0]      read_value;

  // tile status registered on the band
  logic [7:0]       computing;
  logic [7:0]       loading;
  logic [7:0]       result_held;
  logic [23:0]      products;
  logic [7:0]       short_seen;
  logic [7:0]       order_seen;
  logic [7:0]       capacity_seen;
  logic [5:0]       products_sum;
  logic [5:0]       products_total;
  logic [7:0]       open_held [3];

  logic [5:0]       error_flags;
  logic [7:0]       result_error;
  logic [5:0]       error_set;
  logic [31:0]      counter [5];
  logic [31:0]      counter_increment [5];
  logic [31:0]      status;

  // Four-phase handshake, clk side. From the edge after the one that samples rst_n low until the register file is
  // out of reset, no access is performed and the port takes no acknowledgement (register_ready is low), so a request
  // whose acknowledgement the port has not taken by R0 is performed again after the reset.
  assign access       = request & ~acknowledge & register_ready;
  assign write_access = access & request_write;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      byte_mask[8*b +: 8] = {8{request_strobe[b]}};
    end
  end

  // dimension writes are range-checked on the merged value
  assign rows_merged  = ({27'd0, tile_rows} & ~byte_mask) | (request_data & byte_mask);
  assign cols_merged  = ({27'd0, tile_cols} & ~byte_mask) | (request_data & byte_mask);
  assign k_dim_merged = ({15'd0, k_dim} & ~byte_mask) | (request_data & byte_mask);

  assign rows_in_range  = (rows_merged >= 32'd1) & (rows_merged <= 32'd16);
  assign cols_in_range  = (cols_merged >= 32'd1) & (cols_merged <= 32'd16);
  assign k_dim_in_range = (k_dim_merged >= 32'd1) & (k_dim_merged <= 32'h0001_0000);

  // A tile's loading flag reaches the band about five cycles after the distributor's open flag rises, so the open flag
  // is held three cycles longer: a load whose last beat leaves within three cycles of its first then shows no gap.
  // The open-load bit still falls with the loading flag. The collector's packet flag rises with the tile's result-held
  // flag and falls after it, so bits 31 to 24 need no such hold.
  assign status = {result_held | packet_active, open_load | open_held[0] | open_held[1] | open_held[2] | loading,
                   free_set, computing};

  always_comb begin
    mapped     = 1'b1;
    writable   = 1'b1;
    read_value = 32'd0;
    case (request_address)
      ADDRESS_ID: begin
        read_value = IDENTIFICATION;
        writable   = 1'b0;
      end
      ADDRESS_CONFIG: begin
        read_value = CONFIGURATION;
        writable   = 1'b0;
      end
      ADDRESS_TILE_ROWS:     read_value = {27'd0, tile_rows};
      ADDRESS_TILE_COLS:     read_value = {27'd0, tile_cols};
      ADDRESS_K_DIM:         read_value = {15'd0, k_dim};
      ADDRESS_STATUS: begin
        read_value = status;
        writable   = 1'b0;
      end
      ADDRESS_ERROR:         read_value = {26'd0, error_flags};
      ADDRESS_RESULT_ERROR:  read_value = {24'd0, result_error};
      ADDRESS_LOADS:         read_value = counter[LOADS];
      ADDRESS_PACKETS:       read_value = counter[PACKETS];
      ADDRESS_PRODUCTS:      read_value = counter[PRODUCTS];
      ADDRESS_BUSY_CYCLES:   read_value = counter[BUSY_CYCLES];
      ADDRESS_DROPPED_BEATS: read_value = counter[DROPPED_BEATS];
      default: begin
        mapped   = 1'b0;
        writable = 1'b0;
      end
    endcase
  end

  always_comb begin
    write_refused = ~writable;
    if ((request_address == ADDRESS_TILE_ROWS) & ~rows_in_range) begin
      write_refused = 1'b1;
    end
    if ((request_address == ADDRESS_TILE_COLS) & ~cols_in_range) begin
      write_refused = 1'b1;
    end
    if ((request_address == ADDRESS_K_DIM) & ~k_dim_in_range) begin
      write_refused = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n | !reset_sample_n) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end else if (~request) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      response_data  <= request_write ? 32'd0 : read_value;
      response_error <= request_write ? write_refused : ~mapped;
    end
  end

  // The port side reads this level straight from these registers. It falls at the edge that first samples rst_n
  // low, so the port stops accepting before the register file enters reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_level <= 1'b0;
    end else begin
      ready_level <= 1'b1;
    end
  end

  assign register_ready = reset_sample_n & rst_n & ready_level;

  // dimensions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_rows <= 5'd16;
      tile_cols <= 5'd16;
      k_dim     <= 17'h1_0000;
    end else if (write_access & ~write_refused) begin
      if (request_address == ADDRESS_TILE_ROWS) begin
        tile_rows <= rows_merged[4:0];
      end
      if (request_address == ADDRESS_TILE_COLS) begin
        tile_cols <= cols_merged[4:0];
      end
      if (request_address == ADDRESS_K_DIM) begin
        k_dim <= k_dim_merged[16:0];
      end
    end
  end

  // tile status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      computing      <= '0;
      loading        <= '0;
      result_held    <= '0;
      products       <= '0;
      short_seen     <= '0;
      order_seen     <= '0;
      capacity_seen  <= '0;
      products_total <= '0;
    end else begin
      computing      <= sts_computing;
      loading        <= sts_loading;
      result_held    <= sts_result_held;
      products       <= sts_products;
      short_seen     <= sts_short;
      order_seen     <= sts_order;
      capacity_seen  <= sts_capacity;
      products_total <= products_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_held[0] <= '0;
      open_held[1] <= '0;
      open_held[2] <= '0;
    end else begin
      open_held[0] <= open_load;
      open_held[1] <= open_held[0];
      open_held[2] <= open_held[1];
    end
  end

  always_comb begin
    products_sum = 6'd0;
    for (int t = 0; t < 8; t++) begin
      products_sum = products_sum + {3'd0, products[3*t +: 3]};
    end
  end

  // sticky flags, a set in the same cycle as a clear wins
  assign error_set = {cut_event, |capacity_seen, |order_seen, |short_seen, keep_event, beat_dropped};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_flags  <= '0;
      result_error <= '0;
    end else begin
      if (write_access & (request_address == ADDRESS_ERROR)) begin
        error_flags <= (error_flags & ~(request_data[5:0] & byte_mask[5:0])) | error_set;
      end else begin
        error_flags <= error_flags | error_set;
      end
      if (write_access & (request_address == ADDRESS_RESULT_ERROR)) begin
        result_error <= (result_error & ~(request_data[7:0] & byte_mask[7:0])) | result_error_event;
      end else begin
        result_error <= result_error | result_error_event;
      end
    end
  end

  // counters at consecutive addresses, a write takes the merged value plus the same cycle's increment
  always_comb begin
    counter_increment[LOADS]         = {31'd0, load_opened};
    counter_increment[PACKETS]       = {31'd0, packet_sent};
    counter_increment[PRODUCTS]      = {26'd0, products_total};
    counter_increment[BUSY_CYCLES]   = {31'd0, |computing};
    counter_increment[DROPPED_BEATS] = {31'd0, beat_dropped};
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 5; c++) begin
      if (!rst_n) begin
        counter[c] <= 32'd0;
      end else if (write_access & (request_address == ADDRESS_LOADS + 10'(c))) begin
        counter[c] <= ((counter[c] & ~byte_mask) | (request_data & byte_mask)) + counter_increment[c];
      end else begin
        counter[c] <= counter[c] + counter_increment[c];
      end
    end
  end

endmodule
