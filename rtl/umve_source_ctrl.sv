// Source buffer control

module umve_source_ctrl (
  input  logic        clk,
  input  logic        rst,
  input  logic        src_valid,
  input  logic [59:0] src_data,
  input  logic        src_last,
  output logic        src_ready,
  output logic        ram_enable,
  output logic        ram_write,
  output logic [6:0]  ram_addr,
  output logic [59:0] ram_wdata,
  input  logic [59:0] ram_rdata,
  input  logic        array_release,
  input  logic        array_take,
  output logic        array_full,
  output logic [6:0]  array_length,
  output logic        src_write,
  output logic [5:0]  src_word,
  output logic [59:0] src_wdata,
  output logic        busy
);

  localparam logic [6:0] HALF_WORDS = 7'd64;
  localparam logic [5:0] COPY_LAST = 6'd42;

  // Port register
  logic        in_valid;
  logic [6:0]  in_addr;
  logic [59:0] in_data;

  // Load side
  logic       accept;
  logic       store;
  logic       load_end;
  logic       load_active;
  logic       load_half;
  logic [6:0] word_count;
  logic [6:0] load_length;

  // Buffer halves
  logic [1:0]      half_busy;
  logic [1:0]      half_ended;
  logic [1:0][6:0] half_length;
  logic [1:0]      half_busy_next;
  logic            load_active_next;
  logic            load_half_next;

  // Copy into the source register array
  logic       array_free;
  logic       copying;
  logic       copy_half;
  logic [5:0] copy_word;
  logic       copy_read;
  logic       copy_done;
  logic       reads_done;

  // Decode the transfer
  assign accept = src_valid & src_ready;
  assign store = accept & (word_count < HALF_WORDS);
  assign load_end = accept & src_last;
  assign load_length = (word_count == HALF_WORDS) ? HALF_WORDS + 7'd1 : word_count + 7'd1;

  // Register each word before the memory write
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= store;
    end
  end

  always_ff @(posedge clk) begin
    in_addr <= {load_half, word_count[5:0]};
    in_data <= src_data;
  end

  // Count the words of the load, saturating one past the stored 64
  always_ff @(posedge clk) begin
    if (rst) begin
      word_count <= '0;
      load_active <= 1'b0;
      load_half <= 1'b0;
    end else begin
      if (load_end) begin
        word_count <= '0;
      end else if (store) begin
        word_count <= word_count + 7'd1;
      end
      load_active <= load_active_next;
      load_half <= load_half_next;
    end
  end

  assign load_active_next = (load_active | accept) & !load_end;
  assign load_half_next = load_half ^ load_end;

  // Track both buffer halves
  always_comb begin
    half_busy_next = half_busy;
    if (copy_done) begin
      half_busy_next[copy_half] = 1'b0;
    end
    if (accept) begin
      half_busy_next[load_half] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      half_busy <= '0;
      half_ended <= '0;
      half_length <= '0;
    end else begin
      half_busy <= half_busy_next;
      if (copy_done) begin
        half_ended[copy_half] <= 1'b0;
      end
      if (load_end) begin
        half_ended[load_half] <= 1'b1;
        half_length[load_half] <= load_length;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      src_ready <= 1'b0;
    end else begin
      src_ready <= load_active_next | !half_busy_next[load_half_next];
    end
  end

  // Share the memory port, giving port writes priority over copy reads
  assign copy_read = copying & !reads_done & !in_valid;
  assign ram_enable = in_valid | copy_read;
  assign ram_write = in_valid;
  assign ram_addr = in_valid ? in_addr : {copy_half, copy_word};
  assign ram_wdata = in_data;

  // Copy all 43 words whatever the shape, so that the copy can run before the descriptor arrives
  always_ff @(posedge clk) begin
    if (rst) begin
      copying <= 1'b0;
      copy_word <= '0;
      reads_done <= 1'b0;
      src_write <= 1'b0;
      src_word <= '0;
    end else begin
      if (!copying && !array_full && array_free && half_ended[copy_half]) begin
        copying <= 1'b1;
        copy_word <= '0;
        reads_done <= 1'b0;
      end else if (copy_done) begin
        copying <= 1'b0;
      end else if (copy_read) begin
        copy_word <= copy_word + 6'd1;
        reads_done <= copy_word == COPY_LAST;
      end
      src_write <= copy_read;
      src_word <= copy_word;
    end
  end

  assign src_wdata = ram_rdata;
  assign copy_done = src_write & (src_word == COPY_LAST);

  // Hand the array from copy to search and back
  always_ff @(posedge clk) begin
    if (rst) begin
      copy_half <= 1'b0;
      array_full <= 1'b0;
      array_free <= 1'b1;
      array_length <= '0;
    end else begin
      if (copy_done) begin
        copy_half <= !copy_half;
        array_full <= 1'b1;
        array_length <= half_length[copy_half];
      end else if (array_take) begin
        array_full <= 1'b0;
        array_free <= 1'b0;
      end
      if (array_release) begin
        array_free <= 1'b1;
      end
    end
  end

  assign busy = |half_busy | copying | array_full;

  take_only_full_array: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    array_take |-> array_full
  );

  copy_only_into_free_array: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    src_write |-> array_free && !array_full
  );

endmodule
