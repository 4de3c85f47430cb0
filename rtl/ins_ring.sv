// Register ring node.
// Words are forwarded through two registers, with the hop count of passing
// requests reduced by one. A request for this node is taken off the ring and
// handed to the core with a four-phase request and acknowledge; the response
// packet goes out in the next gap, and words that arrive while it is sent wait
// in a small hold buffer so the packet order is kept.
module ins_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic        reg_req,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [15:0] reg_rdata
);

  localparam logic [1:0] KIND_READ = 2'b01;
  localparam logic [1:0] KIND_WRITE = 2'b10;
  localparam logic [1:0] KIND_RESPONSE = 2'b11;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_REQ,
    ACCESS_RELEASE
  } access_state_t;

  // crossings
  logic core_up;
  logic ack_low;
  logic ack_high;

  ins_sync u_core_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_rst_n),
    .q     (core_up)
  );

  // The acknowledge is synchronized inverted, so after a ring reset the node
  // takes it as high until the core's real level has come through, and a
  // request is only raised once the core is known to have seen ours low.
  ins_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (!reg_ack),
    .q     (ack_low)
  );

  assign ack_high = !ack_low;

  // input register and packet framing
  logic        in_armed;
  logic        in_valid;
  logic        word_valid;
  logic [15:0] word;
  logic        word_is_header;
  logic        header_for_node;
  logic        own_packet;
  logic        own_write;
  logic [7:0]  own_addr;

  // Ignore ring_in after a reset until an idle cycle has been seen. A packet
  // whose header met the reset would otherwise have its data word framed as a
  // header, so the rest of that packet is dropped instead.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_armed <= 1'b0;
    end else if (!ring_in_valid) begin
      in_armed <= 1'b1;
    end
  end

  assign in_valid = ring_in_valid && in_armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word <= '0;
      word_is_header <= 1'b0;
    end else begin
      word_valid <= in_valid;
      word <= ring_in_data;
      word_is_header <= in_valid && !(word_valid && word_is_header);
    end
  end

  logic [1:0] kind;
  logic       is_request;

  assign kind = word[15:14];
  assign is_request = kind == KIND_READ || kind == KIND_WRITE;
  assign header_for_node = word_valid && word_is_header && is_request && word[13:8] == '0;

  // remember our own header until its data word has passed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_packet <= 1'b0;
      own_write <= 1'b0;
      own_addr <= '0;
    end else begin
      own_packet <= header_for_node;
      if (header_for_node) begin
        own_write <= kind == KIND_WRITE;
        own_addr <= word[7:0];
      end
    end
  end

  // forwarded word
  logic        forward_valid;
  logic [15:0] forward_word;
  logic        own_data;

  assign own_data = own_packet && word_valid && !word_is_header;
  assign forward_valid = word_valid && !header_for_node && !own_data;

  always_comb begin
    forward_word = word;
    if (word_is_header && is_request) begin
      forward_word[13:8] = word[13:8] - 6'd1;
    end
  end

  // access to the core
  access_state_t access_state;
  logic          take;
  logic          refuse;
  logic          done_valid;
  logic          done_ok;
  logic [7:0]    done_addr;
  logic [15:0]   done_data;
  logic          refusal_valid;
  logic [7:0]    refusal_addr;
  logic          send_done;
  logic          send_refusal;

  assign take = own_data && access_state == ACCESS_IDLE && !done_valid && core_up && ack_low;
  assign refuse = own_data && !take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      reg_req <= 1'b0;
      done_valid <= 1'b0;
      done_ok <= 1'b0;
      done_addr <= '0;
      done_data <= '0;
    end else begin
      if (send_done) begin
        done_valid <= 1'b0;
      end
      case (access_state)
        ACCESS_IDLE: begin
          if (take) begin
            reg_req <= 1'b1;
            access_state <= ACCESS_REQ;
            done_addr <= own_addr;
          end
        end
        ACCESS_REQ: begin
          if (!core_up) begin
            reg_req <= 1'b0;
            done_valid <= 1'b1;
            done_ok <= 1'b0;
            done_data <= '0;
            access_state <= ACCESS_RELEASE;
          end else if (ack_high) begin
            reg_req <= 1'b0;
            done_valid <= 1'b1;
            done_ok <= 1'b1;
            done_data <= reg_write ? reg_wdata : reg_rdata;
            access_state <= ACCESS_RELEASE;
          end
        end
        default: begin
          if (ack_low) begin
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // Payload has no reset on purpose: it must stay put through a ring reset
  // until the core has seen the request low, so a write lands whole or not at all.
  always_ff @(posedge clk) begin
    if (take) begin
      reg_write <= own_write;
      reg_addr <= own_addr;
      reg_wdata <= word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refusal_valid <= 1'b0;
      refusal_addr <= '0;
    end else if (refuse) begin
      refusal_valid <= 1'b1;
      refusal_addr <= own_addr;
    end else if (send_refusal) begin
      refusal_valid <= 1'b0;
    end
  end

  // The master's two idle cycles between packets always free the refusal
  // slot before the next request for this node can be refused.
  refusal_room : assert property (@(posedge clk) disable iff (!rst_n) !(refuse && refusal_valid && !send_refusal));

  // response insertion and hold buffer
  logic [1:0]  hold_count;
  logic [15:0] hold_word [2];
  logic        sending_data;
  logic [15:0] response_data;
  logic        gap;
  logic        push;
  logic        pop;

  assign gap = hold_count == '0 && !forward_valid && !sending_data;
  assign send_refusal = gap && refusal_valid;
  assign send_done = gap && done_valid && !refusal_valid;
  assign pop = !sending_data && hold_count != '0;
  assign push = forward_valid && (sending_data || hold_count != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
      sending_data <= 1'b0;
      response_data <= '0;
    end else begin
      sending_data <= send_refusal || send_done;
      if (send_refusal) begin
        ring_out_valid <= 1'b1;
        ring_out_data <= {KIND_RESPONSE, 6'b000000, refusal_addr};
        response_data <= '0;
      end else if (send_done) begin
        ring_out_valid <= 1'b1;
        ring_out_data <= {KIND_RESPONSE, 5'b00000, done_ok, done_addr};
        response_data <= done_data;
      end else if (sending_data) begin
        ring_out_valid <= 1'b1;
        ring_out_data <= response_data;
      end else if (pop) begin
        ring_out_valid <= 1'b1;
        ring_out_data <= hold_word[0];
      end else begin
        ring_out_valid <= forward_valid;
        ring_out_data <= forward_valid ? forward_word : '0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= '0;
      hold_word[0] <= '0;
      hold_word[1] <= '0;
    end else begin
      case ({push, pop})
        2'b10: begin
          hold_word[hold_count[0]] <= forward_word;
          hold_count <= hold_count + 2'd1;
        end
        2'b01: begin
          hold_word[0] <= hold_word[1];
          hold_count <= hold_count - 2'd1;
        end
        2'b11: begin
          if (hold_count == 2'd1) begin
            hold_word[0] <= forward_word;
          end else begin
            hold_word[0] <= hold_word[1];
            hold_word[1] <= forward_word;
          end
        end
        default: begin
        end
      endcase
    end
  end

endmodule
