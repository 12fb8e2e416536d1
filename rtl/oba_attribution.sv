// Attribution: scans the 64 modem entries against a burst signature and keeps the nearest valid one.
// A scan reads one entry per cycle through a seven-stage distance pipeline. Modem table accesses
// from the register side wait while a scan runs and go ahead of the next scan, so a scan sees the
// table either before or after a write, never part of it.
module oba_attribution (
  input  logic        clk,
  input  logic        rst_n,

  // scan
  input  logic        scan_start,
  input  logic [15:0] power,
  input  logic [7:0]  slope,
  input  logic [31:0] shape,
  input  logic [15:0] match_limit,
  output logic        scan_busy,
  output logic        match,
  output logic [5:0]  modem,

  // modem table access
  input  logic        modem_request,
  input  logic        modem_write,
  input  logic        modem_clear,
  input  logic [5:0]  modem_index,
  input  logic [63:0] modem_write_data,
  output logic        modem_done,
  output logic [63:0] modem_read_data
);

  // control
  typedef enum logic [1:0] {
    IDLE,
    SCAN,
    ACCESS
  } state_t;

  state_t     state;
  logic       scan_pending;
  logic       access_pending;
  logic       scan_reading;
  logic [5:0] scan_index;
  logic [1:0] access_step;
  logic       scan_issue;
  logic       scan_end;
  logic       scan_last;

  assign scan_issue = (state == SCAN) && scan_reading;
  assign scan_busy = scan_pending || (state == SCAN);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      scan_pending <= 1'b0;
      access_pending <= 1'b0;
      scan_reading <= 1'b0;
      scan_index <= '0;
      access_step <= '0;
    end else begin
      if (scan_start) begin
        scan_pending <= 1'b1;
      end
      if (modem_request) begin
        access_pending <= 1'b1;
      end
      case (state)
        IDLE: begin
          access_step <= '0;
          scan_index <= '0;
          if (access_pending) begin
            state <= ACCESS;
          end else if (scan_pending) begin
            state <= SCAN;
            scan_pending <= 1'b0;
            scan_reading <= 1'b1;
          end
        end
        SCAN: begin
          if (scan_issue) begin
            scan_index <= scan_index + 6'd1;
            scan_reading <= (scan_index != 6'd63);
          end
          if (scan_last) begin
            state <= IDLE;
          end
        end
        default: begin
          access_step <= access_step + 2'd1;
          if (modem_done) begin
            state <= IDLE;
            access_pending <= 1'b0;
          end
        end
      endcase
    end
  end

  // modem table
  logic       ram_enable;
  logic       ram_write;
  logic [7:0] ram_address;
  logic [63:0] ram_read_data;
  logic [63:0] valid;

  assign ram_enable = scan_issue || ((state == ACCESS) && (access_step == 2'd0) && !modem_clear);
  assign ram_write = (state == ACCESS) && modem_write;
  assign ram_address = {2'b00, (state == ACCESS) ? modem_index : scan_index};

  oba_sram_256x64 u_modem_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (modem_write_data),
    .read_data  (ram_read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if ((state == ACCESS) && (access_step == 2'd0)) begin
      if (modem_clear) begin
        valid <= '0;
      end else if (modem_write) begin
        valid[modem_index] <= 1'b1;
      end
    end
  end

  // access answer: read data two cycles after the access
  assign modem_done = (state == ACCESS) && (access_step == 2'd2);

  always_ff @(posedge clk) begin
    if ((state == ACCESS) && (access_step == 2'd1)) begin
      modem_read_data <= ram_read_data;
    end
  end

  // distance pipeline
  logic        stage_valid [7];
  logic [5:0]  stage_index [7];
  logic [55:0] entry;
  logic        entry_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '{default: 1'b0};
    end else begin
      stage_valid[0] <= scan_issue;
      for (int s = 1; s < 7; s++) begin
        stage_valid[s] <= stage_valid[s - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_index[0] <= scan_index;
    for (int s = 1; s < 7; s++) begin
      stage_index[s] <= stage_index[s - 1];
    end
  end

  always_ff @(posedge clk) begin
    entry <= ram_read_data[55:0];
    entry_valid <= valid[stage_index[0]];
  end

  // Differences. The power difference is registered as its low byte with its borrow and the upper
  // half for either borrow.
  logic [8:0]         power_low;
  logic [8:0]         power_high [2];
  logic signed [8:0]  slope_difference;
  logic signed [8:0]  shape_difference [4];
  logic               difference_valid;

  always_ff @(posedge clk) begin
    power_low <= {1'b0, power[7:0]} - {1'b0, entry[7:0]};
    power_high[0] <= 9'($signed(power[15:8])) - 9'($signed(entry[15:8]));
    power_high[1] <= 9'($signed(power[15:8])) - 9'($signed(entry[15:8])) - 9'd1;
    slope_difference <= 9'($signed(slope)) - 9'($signed(entry[23:16]));
    for (int g = 0; g < 4; g++) begin
      shape_difference[g] <= 9'($signed(shape[8 * g +: 8])) - 9'($signed(entry[24 + 8 * g +: 8]));
    end
    difference_valid <= entry_valid;
  end

  // magnitudes
  logic [16:0] power_difference;
  logic [11:0] power_magnitude;
  logic [7:0]  slope_magnitude;
  logic [7:0]  shape_magnitude [4];
  logic        magnitude_valid;

  function automatic logic [15:0] magnitude(input logic signed [16:0] value);
    magnitude = value[16] ? 16'(-value) : value[15:0];
  endfunction

  assign power_difference = {power_high[power_low[8]], power_low[7:0]};

  always_ff @(posedge clk) begin
    power_magnitude <= 12'(magnitude(power_difference) >> 4);
    slope_magnitude <= 8'(magnitude(17'(slope_difference)));
    for (int g = 0; g < 4; g++) begin
      shape_magnitude[g] <= 8'(magnitude(17'(shape_difference[g])));
    end
    magnitude_valid <= difference_valid;
  end

  // Distance at most 4095 + 5 x 255, so the 16-bit saturation never acts.
  logic [12:0] power_slope [2];
  logic [8:0]  shape_low;
  logic [8:0]  shape_high;
  logic [9:0]  shape_total;
  logic [1:0]  sum_valid;
  logic [13:0] distance;
  logic        distance_valid;

  always_ff @(posedge clk) begin
    power_slope[0] <= 13'(power_magnitude) + 13'(slope_magnitude);
    shape_low <= 9'(shape_magnitude[0]) + 9'(shape_magnitude[1]);
    shape_high <= 9'(shape_magnitude[2]) + 9'(shape_magnitude[3]);
    power_slope[1] <= power_slope[0];
    shape_total <= 10'(shape_low) + 10'(shape_high);
    sum_valid <= {sum_valid[0], magnitude_valid};
  end

  always_ff @(posedge clk) begin
    distance <= 14'(power_slope[1]) + 14'(shape_total);
    distance_valid <= sum_valid[1];
  end

  // nearest valid entry, lowest index on a tie
  logic        found;
  logic [13:0] best_distance;
  logic [5:0]  best_index;

  always_ff @(posedge clk) begin
    if ((state == IDLE) && scan_pending && !access_pending) begin
      found <= 1'b0;
    end else if (stage_valid[6] && distance_valid && (!found || (distance < best_distance))) begin
      found <= 1'b1;
      best_distance <= distance;
      best_index <= stage_index[6];
    end
  end

  assign scan_end = stage_valid[6] && (stage_index[6] == 6'd63);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_last <= 1'b0;
      match <= 1'b0;
      modem <= '0;
    end else begin
      scan_last <= scan_end;
      if (scan_last) begin
        match <= found && (16'(best_distance) <= match_limit);
        modem <= found ? best_index : 6'd0;
      end
    end
  end

endmodule
