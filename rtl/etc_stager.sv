// =============================================================================
// etc_stager.sv: bin input, slot ring and SRAM bank access
// =============================================================================

module etc_stager
  import etc_pkg::*;
(
  input  logic                     clk_core,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // pixel input
  input  logic [127:0]             s_axis_tdata,
  input  logic                     s_axis_tvalid,
  output logic                     s_axis_tready,
  input  logic                     s_axis_tlast,
  input  logic [23:0]              s_axis_tuser,

  // configuration
  input  logic                     config_enable,
  input  logic [23:0]              config_pitch,
  input  logic                     config_valid,

  // block reads for the feeder
  input  logic                     read_ready,
  output logic                     read_go,
  output logic [23:0]              read_base,
  output logic [23:0]              read_pitch,
  output logic [2:0]               read_by,
  output logic [2:0]               read_bx,
  output logic [FEED_BITS-1:0]     capture_data,

  // banks
  output logic [3:0]               bank_ce,
  output logic [3:0]               bank_we,
  output logic [3:0][7:0]          bank_addr,
  output logic [3:0][127:0]        bank_wdata,
  input  logic [3:0][127:0]        bank_rdata,

  // status
  output logic                     busy,
  output logic                     slots_full,
  output logic                     framing_error
);

  // ---------------------------------------------------------------------------
  // Framing at the port
  // ---------------------------------------------------------------------------
  logic       ready_q;
  logic       accept;
  logic [7:0] beat_q;
  logic       discard_q;
  logic       boundary_q;
  logic       boundary_next;
  logic       beat_first;
  logic       beat_final;
  logic       bin_done;
  logic       bin_short;
  logic       bin_over;
  logic       beat_store;

  assign s_axis_tready = ready_q & rst_n;
  assign accept        = s_axis_tvalid & s_axis_tready;

  assign beat_first = ~discard_q & (beat_q == 8'd0);
  assign beat_final = ~discard_q & (beat_q == 8'd255);
  assign bin_done   = accept & beat_final & s_axis_tlast;
  assign bin_short  = accept & ~discard_q & s_axis_tlast & ~beat_final;
  assign bin_over   = accept & beat_final & ~s_axis_tlast;
  assign beat_store = accept & ~discard_q & ~bin_short & ~bin_over;

  // tlast always ends a bin. After beat 255 without tlast the rest of the
  // bin is discarded up to its tlast.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      beat_q     <= 8'd0;
      discard_q  <= 1'b0;
      boundary_q <= 1'b1;
    end else if (accept) begin
      boundary_q <= s_axis_tlast;
      if (s_axis_tlast) begin
        beat_q    <= 8'd0;
        discard_q <= 1'b0;
      end else if (beat_final) begin
        discard_q <= 1'b1;
      end else if (!discard_q) begin
        beat_q <= beat_q + 8'd1;
      end
    end
  end

  assign boundary_next = accept ? s_axis_tlast : boundary_q;

  // ---------------------------------------------------------------------------
  // Slot ring
  // ---------------------------------------------------------------------------
  // write_slot_q takes the next bin; a dropped bin leaves it in place, so the
  // next bin overwrites the same slot. used_q counts complete bins not yet
  // fully read, and the writer may start a bin only while it is below 4.
  logic [1:0] write_slot_q;
  logic [2:0] used_q;
  logic [2:0] used_next;
  logic       read_release;

  assign used_next = used_q + {2'd0, bin_done} - {2'd0, read_release};

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_slot_q <= 2'd0;
      used_q       <= 3'd0;
    end else begin
      if (bin_done) begin
        write_slot_q <= write_slot_q + 2'd1;
      end
      used_q <= used_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------
  logic         input_clk;
  logic         in_valid;
  logic [127:0] in_data;
  logic [23:0]  in_user;
  logic [7:0]   in_beat;
  logic [1:0]   in_slot;
  logic         in_first;
  logic         in_store;
  logic         in_done;
  logic         in_error;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  etc_cg u_input_cg (
    .clk         (clk_core),
    .enable      (accept | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_data  <= s_axis_tdata;
    in_user  <= s_axis_tuser;
    in_beat  <= beat_q;
    in_slot  <= write_slot_q;
    in_first <= beat_first;
    in_store <= beat_store;
    in_done  <= bin_done;
    in_error <= bin_short | bin_over;
  end

  assign framing_error = in_valid & in_error;

  // ---------------------------------------------------------------------------
  // PITCH of the next bin, from the cycle of its ENABLE decision
  // ---------------------------------------------------------------------------
  // ready_next takes config_enable in cycle t and beat 0 is accepted in cycle
  // t + 1 at the earliest. pitch_q takes config_pitch in every cycle in which
  // the next beat is a beat 0, so at the accept it holds the PITCH of cycle t,
  // from the same transfer as the ENABLE that let the beat in. It holds from
  // the accept of beat 0 until the slot takes it.
  logic        pitch_clk;
  logic [23:0] pitch_q;

  etc_cg u_pitch_cg (
    .clk         (clk_core),
    .enable      (boundary_next | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pitch_clk)
  );

  always_ff @(posedge pitch_clk) begin
    pitch_q <= config_pitch;
  end

  // ---------------------------------------------------------------------------
  // Bin base and PITCH per slot, sampled on beat 0
  // ---------------------------------------------------------------------------
  logic [3:0]       slot_clk;
  logic [3:0][23:0] slot_base;
  logic [3:0][23:0] slot_pitch;

  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic        slot_load;
    logic [23:0] base;
    logic [23:0] pitch;

    assign slot_load = in_valid & in_first & (in_slot == s);

    etc_cg u_slot_cg (
      .clk         (clk_core),
      .enable      (slot_load | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[s])
    );

    always_ff @(posedge slot_clk[s]) begin
      base  <= in_user;
      pitch <= pitch_q;
    end

    assign slot_base[s]  = base;
    assign slot_pitch[s] = pitch;
  end

  // ---------------------------------------------------------------------------
  // Write buffer, three entries
  // ---------------------------------------------------------------------------
  logic              push;
  logic              pop;
  logic [1:0]        head_q;
  logic [1:0]        tail_q;
  logic [1:0]        count_q;
  logic [1:0]        count_next;
  logic [2:0]        entry_clk;
  logic [2:0][127:0] entry_data;
  logic [2:0][1:0]   entry_bank;
  logic [2:0][7:0]   entry_addr;
  logic [2:0]        entry_done;
  logic [127:0]      head_data;
  logic [1:0]        head_bank;
  logic [7:0]        head_addr;
  logic              head_done;

  assign push       = in_valid & in_store;
  assign pop        = (count_q != 2'd0) & ~read_go;
  assign count_next = count_q + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      head_q  <= 2'd0;
      tail_q  <= 2'd0;
      count_q <= 2'd0;
    end else begin
      if (push) begin
        tail_q <= (tail_q == 2'd2) ? 2'd0 : tail_q + 2'd1;
      end
      if (pop) begin
        head_q <= (head_q == 2'd2) ? 2'd0 : head_q + 2'd1;
      end
      count_q <= count_next;
    end
  end

  for (genvar e = 0; e < 3; e++) begin : g_entry
    logic         entry_load;
    logic [127:0] data;
    logic [1:0]   bank;
    logic [7:0]   addr;
    logic         done;

    assign entry_load = push & (tail_q == e);

    etc_cg u_entry_cg (
      .clk         (clk_core),
      .enable      (entry_load | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    // row y to bank y mod 4 at {slot, y[4:2], x}
    always_ff @(posedge entry_clk[e]) begin
      data <= in_data;
      bank <= in_beat[4:3];
      addr <= {in_slot, in_beat[7:5], in_beat[2:0]};
      done <= in_done;
    end

    assign entry_data[e] = data;
    assign entry_bank[e] = bank;
    assign entry_addr[e] = addr;
    assign entry_done[e] = done;
  end

  assign head_data = entry_data[head_q];
  assign head_bank = entry_bank[head_q];
  assign head_addr = entry_addr[head_q];
  assign head_done = entry_done[head_q];

  // ---------------------------------------------------------------------------
  // Input ready
  // ---------------------------------------------------------------------------
  // Registered, and low once two entries are taken, so the beat already in
  // the input register always finds the third entry.
  logic ready_next;

  assign ready_next = (count_next <= 2'd1)
                    & (~boundary_next | ((used_next != 3'd4) & config_enable & config_valid));

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Block reads in raster order
  // ---------------------------------------------------------------------------
  logic [1:0] read_slot_q;
  logic [5:0] read_block_q;
  logic [3:0] full_q;

  assign read_go      = read_ready & full_q[read_slot_q] & rst_n;
  assign read_release = read_go & (read_block_q == 6'd63);
  assign read_by      = read_block_q[5:3];
  assign read_bx      = read_block_q[2:0];
  assign read_base    = slot_base[read_slot_q];
  assign read_pitch   = slot_pitch[read_slot_q];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_slot_q  <= 2'd0;
      read_block_q <= 6'd0;
    end else if (read_go) begin
      read_block_q <= read_block_q + 6'd1;
      if (read_release) begin
        read_slot_q <= read_slot_q + 2'd1;
      end
    end
  end

  // A slot turns full when the write of its beat 255 leaves the buffer.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      full_q <= 4'd0;
    end else begin
      if (pop & head_done) begin
        full_q[head_addr[7:6]] <= 1'b1;
      end
      if (read_release) begin
        full_q[read_slot_q] <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bank pin registers
  // ---------------------------------------------------------------------------
  logic [3:0] write_clk;

  for (genvar b = 0; b < 4; b++) begin : g_pins
    logic         write_here;
    logic         ce;
    logic         we;
    logic [7:0]   addr;
    logic [127:0] wdata;

    assign write_here = pop & (head_bank == b);

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        ce <= 1'b0;
        we <= 1'b0;
      end else begin
        ce <= read_go | write_here;
        we <= write_here;
      end
    end

    always_ff @(posedge clk_core) begin
      if (read_go) begin
        addr <= {read_slot_q, read_block_q};
      end else if (write_here) begin
        addr <= head_addr;
      end
    end

    etc_cg u_write_cg (
      .clk         (clk_core),
      .enable      (write_here | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (write_clk[b])
    );

    always_ff @(posedge write_clk[b]) begin
      wdata <= head_data;
    end

    assign bank_ce[b]    = ce;
    assign bank_we[b]    = we;
    assign bank_addr[b]  = addr;
    assign bank_wdata[b] = wdata;
  end

  // ---------------------------------------------------------------------------
  // Read capture beside each bank, alpha dropped
  // ---------------------------------------------------------------------------
  logic       read_pins_q;
  logic       read_data_q;
  logic [3:0] capture_clk;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_pins_q <= 1'b0;
      read_data_q <= 1'b0;
    end else begin
      read_pins_q <= read_go;
      read_data_q <= read_pins_q;
    end
  end

  // bank b holds row b of the block; pixel p = 4b + i of the feed
  for (genvar b = 0; b < 4; b++) begin : g_capture
    logic [95:0] pixels;

    etc_cg u_capture_cg (
      .clk         (clk_core),
      .enable      (read_data_q | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (capture_clk[b])
    );

    for (genvar i = 0; i < 4; i++) begin : g_pixel
      always_ff @(posedge capture_clk[b]) begin
        pixels[24*i +: 24] <= bank_rdata[b][32*i +: 24];
      end
    end

    assign capture_data[96*b +: 96] = pixels;
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  assign busy       = ~boundary_q | (used_q != 3'd0);
  assign slots_full = (used_q == 3'd4);

endmodule
