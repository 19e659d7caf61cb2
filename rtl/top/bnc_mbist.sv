// March C- engine that drives one operation a cycle into every macro collar and records the first failure.
module bnc_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run_async,         // MBIST_CTRL.RUN from the tck domain
  input  logic        cache_idle,        // from bnc_core_ctrl
  output logic        bist_request,      // RUN seen: the core must stop accepting requests
  output logic        bist_active,
  output logic        bist_clear,
  output logic        bist_valid,
  output logic        bist_write,
  output logic [7:0]  bist_addr,
  output logic        bist_data,
  input  logic [29:0] fail,              // sticky, by macro number
  input  logic [29:0] fail_now,
  output logic [44:0] status
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT_IDLE,
    CLEAR,
    MARCH,
    DRAIN,
    FINISHED
  } bist_state_t;

  localparam logic [7:0] DRAIN_LAST = 8'd3;  // a read's compare shows four cycles after its launch

  logic run;

  bnc_sync2 u_run_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (run_async),
    .sync_out (run)
  );

  // SEQUENCE
  // Elements: 0 {w0} up, 1 {r0,w1} up, 2 {r1,w0} up, 3 {r0,w1} down, 4 {r1,w0} down, 5 {r0} up.
  // The address register also times the drain.
  bist_state_t state;
  bist_state_t state_next;
  logic [2:0]  element;
  logic [2:0]  element_next;
  logic        second;        // second operation of a pair
  logic        second_next;
  logic [7:0]  address;
  logic [7:0]  address_next;

  logic single;
  logic descending;
  logic last_address;
  logic next_descending;

  assign single          = (element == 3'd0) | (element == 3'd5);
  assign descending      = (element == 3'd3) | (element == 3'd4);
  assign last_address    = descending ? (address == 8'd0) : (address == 8'd255);
  assign next_descending = (element == 3'd2) | (element == 3'd3);

  always_comb begin
    state_next   = state;
    element_next = element;
    second_next  = second;
    address_next = address;

    case (state)
      IDLE: begin
        element_next = 3'd0;
        second_next  = 1'b0;
        address_next = 8'd0;
        if (run) begin
          state_next = WAIT_IDLE;
        end
      end

      WAIT_IDLE: begin
        if (cache_idle) begin
          state_next = CLEAR;
        end
      end

      CLEAR: begin
        state_next   = MARCH;
        element_next = 3'd0;
        second_next  = 1'b0;
        address_next = 8'd0;
      end

      MARCH: begin
        if (!single && !second) begin
          second_next = 1'b1;
        end else begin
          second_next = 1'b0;
          if (!last_address) begin
            address_next = descending ? address - 8'd1 : address + 8'd1;
          end else if (element != 3'd5) begin
            element_next = element + 3'd1;
            address_next = next_descending ? 8'd255 : 8'd0;
          end else begin
            state_next   = DRAIN;
            address_next = 8'd0;
          end
        end
      end

      DRAIN: begin
        address_next = address + 8'd1;
        if (address == DRAIN_LAST) begin
          state_next = FINISHED;
        end
      end

      default: begin
      end
    endcase

    if (!run) begin
      state_next = IDLE;
    end
  end

  // Reads are the first operation of a pair, and every operation of element 5.
  // Element 1 and 3 read 0 and write 1; element 2 and 4 read 1 and write 0.
  logic write_next;
  logic data_next;

  assign write_next = (element_next == 3'd0) | ((element_next != 3'd5) & second_next);

  always_comb begin
    case (element_next)
      3'd1, 3'd3: data_next = second_next;
      3'd2, 3'd4: data_next = ~second_next;
      default:    data_next = 1'b0;
    endcase
  end

  // The sequence registers are reset as well, although IDLE clears them. Synthesis may fold that clear
  // into a term such as address & ~address, which a four-state gate-level run keeps at X for good.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      bist_request <= 1'b0;
      bist_active  <= 1'b0;
      bist_clear   <= 1'b0;
      bist_valid   <= 1'b0;
      element      <= 3'd0;
      second       <= 1'b0;
      address      <= 8'd0;
    end else begin
      state        <= state_next;
      bist_request <= state_next != IDLE;
      bist_active  <= (state_next != IDLE) & (state_next != WAIT_IDLE);
      bist_clear   <= state_next == CLEAR;
      bist_valid   <= state_next == MARCH;
      element      <= element_next;
      second       <= second_next;
      address      <= address_next;
    end
  end

  always_ff @(posedge clk) begin
    bist_write <= write_next;
    bist_data  <= data_next;
  end

  assign bist_addr = address;

  // FIRST FAILURE
  logic [3:0][7:0] launch_address;   // address of the operation launched 1 to 4 cycles ago
  logic            window;
  logic            recorded;
  logic [4:0]      first_macro;
  logic [7:0]      first_address;
  logic [4:0]      lowest_fail;

  always_ff @(posedge clk) begin
    launch_address <= {launch_address[2:0], address};
  end

  always_comb begin
    lowest_fail = 5'd0;
    for (int i = 29; i >= 0; i--) begin
      if (fail_now[i]) begin
        lowest_fail = 5'(i);
      end
    end
  end

  assign window = (state == MARCH) | (state == DRAIN);

  always_ff @(posedge clk) begin
    if (state == CLEAR) begin
      recorded      <= 1'b0;
      first_macro   <= 5'd0;
      first_address <= 8'd0;
    end else if (window && !recorded && (|fail_now)) begin
      recorded      <= 1'b1;
      first_macro   <= lowest_fail;
      first_address <= launch_address[3];
    end
  end

  // DONE
  // DONE falls as the next RUN is seen, and the other result bits change from bist_clear on,
  // at least one cycle later.
  logic done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else if (state_next == WAIT_IDLE) begin
      done <= 1'b0;
    end else if (state_next == FINISHED) begin
      done <= 1'b1;
    end
  end

  assign status = {first_address, first_macro, fail, recorded, done};

endmodule
