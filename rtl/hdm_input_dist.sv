module hdm_input_dist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,
  input  logic        strobe,
  input  logic [6:0]  record_row,
  input  logic        record_keep,
  input  logic        record_last,
  input  logic        drop_kept,
  output logic        aligned,
  output logic        framing_error,
  output logic        sync_lost,
  output logic        frame_done,
  output logic        in_valid,
  output logic        in_first,
  output logic [6:0]  in_row,
  output logic [63:0] in_bins
);

  logic port_valid;
  logic port_last;
  logic [63:0] port_data;
  logic beat_valid;
  logic beat_last;
  logic [63:0] beat_data;
  logic [5:0] beat_count;
  logic discarding;
  logic spectrum_keep;
  logic [6:0] spectrum_row;
  logic spectrum_last;
  logic [9:0] quiet;
  logic first;
  logic starting;
  logic final_slot;
  logic live;
  logic pop;
  logic missing;
  logic overflow;
  logic push;
  logic short_end;
  logic long_end;
  logic good_end;
  logic lose;
  logic gain;
  logic beat_keep;
  logic [6:0] head_row;
  logic head_keep;
  logic head_last;
  logic fifo_empty;
  logic fifo_full;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
      port_valid <= 1'b0;
      port_last <= 1'b0;
      port_data <= '0;
    end else begin
      s_axis_tready <= 1'b1;
      port_valid <= s_axis_tvalid & s_axis_tready;
      port_last <= s_axis_tlast;
      port_data <= s_axis_tdata;
    end
  end

  // one stage behind the strobe, so that a strobe's record is pushed before its first beat looks for it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
      beat_data <= '0;
    end else begin
      beat_valid <= port_valid;
      beat_last <= port_last;
      beat_data <= port_data;
    end
  end

  // spectrum framing
  assign live = beat_valid & ~discarding;
  assign first = beat_count == 6'd0;
  assign starting = live & first;
  assign final_slot = beat_count == 6'd63;
  assign short_end = live & beat_last & ~final_slot;
  assign long_end = live & ~beat_last & final_slot;
  assign good_end = live & beat_last & final_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= '0;
      discarding <= 1'b0;
    end else if (beat_valid) begin
      if (discarding) begin
        discarding <= ~beat_last;
      end else if (beat_last | final_slot) begin
        beat_count <= '0;
        discarding <= ~beat_last;
      end else begin
        beat_count <= beat_count + 6'd1;
      end
    end
  end

  // strobe records
  assign push = strobe & aligned & ~fifo_full;
  assign overflow = strobe & aligned & fifo_full;
  assign pop = starting & aligned & ~fifo_empty;
  assign missing = starting & aligned & fifo_empty;

  hdm_record_fifo u_records (
    .clk(clk),
    .rst_n(rst_n),
    .flush(lose),
    .drop_kept(drop_kept),
    .push(push),
    .push_row(record_row),
    .push_keep(record_keep),
    .push_last(record_last),
    .pop(pop),
    .head_row(head_row),
    .head_keep(head_keep),
    .head_last(head_last),
    .empty(fifo_empty),
    .full(fifo_full)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spectrum_keep <= 1'b0;
      spectrum_row <= '0;
      spectrum_last <= 1'b0;
    end else begin
      if (lose | drop_kept) begin
        spectrum_keep <= 1'b0;
      end else if (starting) begin
        spectrum_keep <= pop & head_keep;
      end
      if (starting) begin
        spectrum_row <= head_row;
        spectrum_last <= head_last;
      end
    end
  end

  // alignment
  assign framing_error = (short_end | long_end) & aligned;
  assign sync_lost = missing | overflow;
  assign lose = framing_error | sync_lost;
  assign gain = ~aligned & quiet[9] & ~strobe & first & ~discarding;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      quiet <= '0;
    end else begin
      if (lose) begin
        aligned <= 1'b0;
      end else if (gain) begin
        aligned <= 1'b1;
      end
      if (strobe | lose) begin
        quiet <= '0;
      end else if (!quiet[9]) begin
        quiet <= quiet + 10'd1;
      end
    end
  end

  // bins to the slices
  assign beat_keep = first ? pop & head_keep : spectrum_keep;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_row <= '0;
      in_bins <= '0;
      frame_done <= 1'b0;
    end else begin
      in_valid <= live & beat_keep;
      in_first <= first;
      in_row <= first ? head_row : spectrum_row;
      in_bins <= beat_data;
      frame_done <= good_end & spectrum_keep & spectrum_last;
    end
  end

endmodule
