// eCPRI ingress parser

module iwf_eth_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic [63:0] rx_data,
  input  logic        rx_valid,
  input  logic        rx_sop,
  input  logic        rx_eop,
  input  logic [2:0]  rx_empty,
  input  logic        rx_err,

  input  logic [31:0] time_gray,

  output logic        fifo_wr_en,
  output logic [65:0] fifo_wr_data,
  input  logic        fifo_wr_ready,
  input  logic [4:0]  fifo_wr_count
);

  import iwf_pkg::*;

  localparam logic [15:0] ETH_ECPRI = 16'hAEFE;
  localparam logic [15:0] ETH_VLAN  = 16'h8100;

  function automatic logic common_ok(logic [3:0] revision, logic concat, logic [7:0] kind);
    return (revision == 4'd1) && !concat && ((kind == ECPRI_IQ) || (kind == ECPRI_DM));
  endfunction

  // IQ payload is 4 + 16 x (1 to 127) bytes, delay measurement at least 20
  function automatic logic size_ok(logic [15:0] size, logic dm);
    if (dm) begin
      return size >= 16'd20;
    end
    return (size[15:11] == '0) && (size[10:4] != '0) && (size[3:0] == 4'd4);
  endfunction

  // MAC pin registers
  logic [63:0] in_data;
  logic        in_valid;
  logic        in_sop;
  logic        in_eop;
  logic [2:0]  in_empty;
  logic        in_err;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data  <= rx_data;
    in_sop   <= rx_sop;
    in_eop   <= rx_eop;
    in_empty <= rx_empty;
    in_err   <= rx_err;
  end

  // arrival time, Gray to binary by prefix XOR
  logic [31:0] time_sync;
  logic [31:0] time_p1;
  logic [31:0] time_p2;
  logic [31:0] time_p3;
  logic [31:0] time_p4;
  logic [31:0] time_bin;

  // The time synchronizer runs through the port's reset, so that the two
  // edges that release the reset also fill it and the first frame taken after
  // the reset is stamped with the time.
  iwf_sync #(.WIDTH(32)) u_sync_time (
    .clk       (clk),
    .rst_n     (1'b1),
    .scan_mode (scan_mode),
    .d         (time_gray),
    .q         (time_sync)
  );

  assign time_p1 = time_sync ^ (time_sync >> 1);
  assign time_p2 = time_p1 ^ (time_p1 >> 2);
  assign time_p3 = time_p2 ^ (time_p2 >> 4);
  assign time_p4 = time_p3 ^ (time_p3 >> 8);

  always_ff @(posedge clk) begin
    time_bin <= time_p4 ^ (time_p4 >> 16);
  end

  // FIFO space, counting the record in the output register
  logic       out_valid;
  logic [4:0] used;
  logic       fifo_down;
  logic       room1;
  logic       room2;
  logic       room3;

  assign used      = fifo_wr_count + {4'd0, out_valid};
  assign fifo_down = !fifo_wr_ready && !fifo_wr_count[4];
  assign room1     = used <= 5'd15;
  assign room2     = used <= 5'd14;
  assign room3     = used <= 5'd13;

  // frame position
  typedef enum logic [2:0] {
    IDLE,
    SKIP,
    HEAD,
    DATA,
    FAIL
  } state_t;

  state_t      state;
  logic        word;
  logic        sop;
  logic        eop;
  logic [10:0] word_index;
  logic [10:0] index;
  logic [47:0] prev;

  assign word  = in_valid && (state != IDLE || in_sop);
  assign sop   = in_valid && in_sop;
  assign eop   = word && in_eop;
  assign index = in_sop ? 11'd0 : word_index;

  always_ff @(posedge clk) begin
    if (word) begin
      prev <= in_data[47:0];
    end
  end

  always_ff @(posedge clk) begin
    if (word && index != '1) begin
      word_index <= index + 11'd1;
    end
  end

  // header fields by word
  logic        vlan;
  logic        dm;
  logic [15:0] size;
  logic        at_type;
  logic        at_size;
  logic        at_tag_end;
  logic        type1_bad;
  logic        ecpri1_bad;
  logic        type2_bad;
  logic        ecpri2_bad;
  logic        dm_now;
  logic [15:0] size_now;
  logic        eth_fail;
  logic        ecpri_fail;
  logic        head_now;

  assign at_type    = state == HEAD && index == 11'd1;
  assign at_size    = state == HEAD && index == 11'd2;
  assign at_tag_end = state == HEAD && index == 11'd3;

  assign type1_bad  = in_data[31:16] != ETH_ECPRI && in_data[31:16] != ETH_VLAN;
  assign ecpri1_bad = in_data[31:16] == ETH_ECPRI && !common_ok(in_data[15:12], in_data[8], in_data[7:0]);
  assign type2_bad  = vlan && in_data[63:48] != ETH_ECPRI;
  assign dm_now     = vlan ? in_data[39:32] == ECPRI_DM : dm;
  assign size_now   = vlan ? in_data[31:16] : in_data[63:48];
  assign ecpri2_bad = (vlan && !common_ok(in_data[47:44], in_data[40], in_data[39:32])) || !size_ok(size_now, dm_now);

  assign eth_fail   = word && ((at_type && type1_bad) || (at_size && type2_bad));
  assign ecpri_fail = word && !eth_fail && ((at_type && ecpri1_bad) || (at_size && ecpri2_bad));
  assign head_now   = word && !in_eop && !eth_fail && !ecpri_fail && ((at_size && (!vlan || dm_now)) || at_tag_end);

  always_ff @(posedge clk) begin
    if (at_type && word) begin
      vlan <= in_data[31:16] == ETH_VLAN;
      dm   <= in_data[7:0] == ECPRI_DM;
    end else if (at_size && word) begin
      dm   <= dm_now;
    end
  end

  always_ff @(posedge clk) begin
    if (at_size && word) begin
      size <= size_now;
    end
  end

  // last byte that the payload size asks for
  logic [16:0] last_byte;
  logic [13:0] last_word;
  logic [2:0]  last_spare;
  logic        long_enough;

  assign last_byte = {1'b0, size_now} + (vlan ? 17'd21 : 17'd17);

  always_ff @(posedge clk) begin
    if (at_size && word) begin
      last_word  <= last_byte[16:3];
      last_spare <= ~last_byte[2:0];
    end
  end

  assign long_enough = ({3'd0, index} > last_word) || ({3'd0, index} == last_word && in_empty <= last_spare);

  // header record
  logic        head_dm;
  logic [31:0] head_ids;
  logic [15:0] head_size;
  logic [65:0] head_rec;

  assign head_dm = !at_tag_end && dm_now;

  always_comb begin
    if (at_tag_end) begin
      head_ids = {prev[15:0], in_data[63:48]};
    end else if (head_dm) begin
      head_ids = '0;
    end else begin
      head_ids = in_data[47:16];
    end
  end

  assign head_size = at_tag_end ? size : size_now;
  assign head_rec  = {REC_HEAD, head_dm ? ECPRI_DM : ECPRI_IQ, head_ids, head_size, 8'd0};

  // payload words, realigned by two or six bytes
  logic [7:0]  data_left;
  logic        shift6;
  logic        tail_mode;
  logic        tail;
  logic        cut;
  logic        overflow;
  logic        data_due;
  logic        data_room;
  logic        data_put;
  logic [63:0] data_word;
  logic [65:0] data_rec;

  assign shift6    = vlan == dm;
  assign tail_mode = dm && !vlan;

  // The last delay measurement word without a tag holds bytes of the word
  // before, so it is sent in the cycle after that word (the tail) and its
  // room is reserved together with the word before it.
  assign data_due  = tail || (word && state == DATA && !cut && data_left > {7'd0, tail_mode});
  assign data_room = (tail_mode && data_left == 8'd2) ? room3 : room2;
  assign data_put  = data_due && (tail || data_room);

  always_comb begin
    if (shift6) begin
      data_word = {prev[15:0], in_data[63:16]};
    end else begin
      data_word = {prev[47:0], in_data[63:48]};
    end
    if (dm && data_left == 8'd1) begin
      data_word[31:0] = '0;
    end
  end

  assign data_rec = {REC_DATA, data_word};

  always_ff @(posedge clk) begin
    if (!rst_n || fifo_down) begin
      tail <= 1'b0;
    end else begin
      tail <= data_put && !tail && tail_mode && data_left == 8'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (head_now) begin
      data_left <= head_dm ? 8'd3 : {head_size[10:4], 1'b0};
    end else if (data_put) begin
      data_left <= data_left - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (head_now) begin
      cut      <= 1'b0;
      overflow <= 1'b0;
    end else if (data_due && !data_put) begin
      cut      <= 1'b1;
      overflow <= 1'b1;
    end
  end

  // frame state
  logic        take;
  logic        lose;
  logic        eth_bad;
  logic        ecpri_bad;
  logic [31:0] stamp;
  logic        pend_valid;
  logic        pend_put;

  assign take = sop && !fifo_down && !pend_valid && room2;
  assign lose = sop && !fifo_down && !take;

  always_ff @(posedge clk) begin
    if (!rst_n || fifo_down) begin
      state <= IDLE;
    end else if (sop) begin
      if (in_eop) begin
        state <= IDLE;
      end else if (take) begin
        state <= HEAD;
      end else begin
        state <= SKIP;
      end
    end else if (eop) begin
      state <= IDLE;
    end else if (eth_fail || ecpri_fail) begin
      state <= FAIL;
    end else if (head_now) begin
      state <= DATA;
    end
  end

  always_ff @(posedge clk) begin
    if (sop) begin
      eth_bad   <= 1'b0;
      ecpri_bad <= 1'b0;
    end else begin
      eth_bad   <= eth_bad || eth_fail;
      ecpri_bad <= ecpri_bad || ecpri_fail;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      stamp <= time_bin;
    end
  end

  // end and drop records wait here for a free write slot
  logic        pend_drop;
  logic [7:0]  pend_status;
  logic [7:0]  pend_lost;
  logic [7:0]  lost;
  logic        frame_done;
  logic [7:0]  end_status;
  logic [7:0]  drop_status;
  logic [65:0] pend_rec;

  assign frame_done = eop && (state == HEAD || state == DATA || state == FAIL || take);
  assign pend_put   = pend_valid && !data_due && room1;

  always_comb begin
    end_status              = '0;
    end_status[ST_MAC_ERR]  = in_err;
    end_status[ST_LENGTH]   = !long_enough;
    end_status[ST_OVERFLOW] = overflow || (data_due && !data_put);
    end_status[ST_GOOD]     = !in_err && long_enough && !end_status[ST_OVERFLOW];
  end

  always_comb begin
    drop_status             = '0;
    drop_status[ST_MAC_ERR] = in_err;
    drop_status[ST_ETHTYPE] = (eth_bad && !sop) || eth_fail;
    drop_status[ST_ECPRI]   = (ecpri_bad && !sop) || ecpri_fail;
    drop_status[ST_LENGTH]  = !drop_status[ST_ETHTYPE] && !drop_status[ST_ECPRI];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || fifo_down) begin
      pend_valid <= 1'b0;
    end else if (frame_done) begin
      pend_valid <= 1'b1;
    end else if (pend_put) begin
      pend_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_done) begin
      pend_drop   <= state != DATA;
      pend_status <= (state == DATA) ? end_status : drop_status;
      pend_lost   <= lost;
    end
  end

  // frames lost to a full FIFO, cleared as an end or drop record takes them
  always_ff @(posedge clk) begin
    if (!rst_n || fifo_down) begin
      lost <= '0;
    end else if (frame_done) begin
      lost <= '0;
    end else if (lose && lost != '1) begin
      lost <= lost + 8'd1;
    end
  end

  assign pend_rec = pend_drop ? {REC_DROP, pend_status, 32'd0, pend_lost, 16'd0}
                              : {REC_END, pend_status, stamp, pend_lost, 16'd0};

  // output register
  logic [65:0] out_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= head_now || data_put || pend_put;
    end
  end

  always_ff @(posedge clk) begin
    if (head_now) begin
      out_data <= head_rec;
    end else if (data_put) begin
      out_data <= data_rec;
    end else begin
      out_data <= pend_rec;
    end
  end

  assign fifo_wr_en   = out_valid;
  assign fifo_wr_data = out_data;

  // space rules
  always @(posedge clk) begin
    if (rst_n && out_valid && !fifo_down) begin
      assert (fifo_wr_ready) else $error("ingress record written into a full FIFO");
    end
  end

endmodule
