// The egress engine clears the table after reset, writing zero to one word of every macro
// each cycle, and then grants PENDING_DEPTH credits. From then on it carries out the oldest
// pending operation, using only cycles in which no binding is at E2.
module epm_eg_engine
  import epm_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               binding,
  input  logic               head_valid,
  input  logic               head_write,
  input  logic               head_read,
  output logic               clearing,
  output logic [INDEX_W-1:0] clear_word,
  output logic               read_issue,
  output logic               merge,
  output logic               write_issue,
  output logic               pop,
  output logic               credit
);

  localparam int GRANT_W = $clog2(PENDING_DEPTH + 1);

  typedef enum logic [2:0] {
    STEP_READ,
    STEP_MERGE,
    STEP_WRITE,
    STEP_WAIT,
    STEP_RETIRE
  } step_t;

  step_t              step;
  step_t              next_step;
  logic [GRANT_W-1:0] grants_left;
  logic               granting;
  logic               ready;

  // table clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_word <= '0;
    end else if (clearing) begin
      clear_word <= clear_word + 1'b1;
      if (clear_word == '1) begin
        clearing <= 1'b0;
      end
    end
  end

  // credit grant
  assign granting = !clearing && grants_left != '0;
  assign ready = !clearing && !granting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grants_left <= GRANT_W'(PENDING_DEPTH);
    end else if (granting) begin
      grants_left <= grants_left - 1'b1;
    end
  end

  // update steps
  // Codes 14 and 15 do nothing and retire as soon as they reach the head.
  always_comb begin
    read_issue = 1'b0;
    merge = 1'b0;
    write_issue = 1'b0;
    pop = 1'b0;
    next_step = step;
    if (ready && head_valid) begin
      case (step)
        STEP_READ: begin
          if (!head_write && !head_read) begin
            pop = 1'b1;
          end else if (!binding && head_write) begin
            read_issue = 1'b1;
            next_step = STEP_MERGE;
          end else if (!binding) begin
            read_issue = 1'b1;
            next_step = STEP_WAIT;
          end
        end
        STEP_MERGE: begin
          merge = 1'b1;
          next_step = STEP_WRITE;
        end
        STEP_WRITE: begin
          if (!binding) begin
            write_issue = 1'b1;
            next_step = STEP_WAIT;
          end
        end
        STEP_WAIT: begin
          next_step = STEP_RETIRE;
        end
        default: begin
          pop = 1'b1;
          next_step = STEP_READ;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= STEP_READ;
    end else begin
      step <= next_step;
    end
  end

  // credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= granting || pop;
    end
  end

endmodule
