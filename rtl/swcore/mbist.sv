module mbist
  import bombarral_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // control
  input  logic                   start,
  input  logic                   switch_reset,
  output logic                   busy,
  output logic                   done,
  output logic                   fail,

  // test access to the macros
  output logic                   bist_enable,
  output logic [BANKS-1:0]       bank_access,
  output logic [1:0]             way_access,
  output logic                   link_write,
  output logic                   link_read,
  output logic                   write,
  output logic [8:0]             address,
  output logic [63:0]            write_data,
  output logic                   way_select,

  // read registers at the macro outputs
  input  logic [BANKS-1:0][63:0] bank_data,
  input  logic [31:0]            way_data,
  input  logic [15:0]            link_data
);

  // March C- over each macro in turn: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  logic [2:0] memory;
  logic [2:0] element;
  logic       second;
  logic [8:0] row;
  logic [8:0] last_row;
  logic       two_ops;
  logic       descending;
  logic       op_write;
  logic       op_value;
  logic       row_end;
  logic       running;
  logic       finishing;
  logic [1:0] drain;

  logic       check_issue_q;
  logic       value_issue_q;
  logic [2:0] memory_issue_q;
  logic       check_macro_q;
  logic       value_macro_q;
  logic [2:0] memory_macro_q;
  logic       check_q;
  logic       value_q;
  logic [2:0] memory_q;
  logic       mismatch;
  logic       write_value;

  assign last_row = (memory == 3'd6) ? 9'd255 : 9'd511;
  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign op_write = (element == 3'd0) || (two_ops && second);
  assign row_end = descending ? (row == 9'd0) : (row == last_row);

  // value read, or value written, by the current operation
  always_comb begin
    case (element)
      3'd1: op_value = second;
      3'd2: op_value = !second;
      3'd3: op_value = second;
      3'd4: op_value = !second;
      default: op_value = 1'b0;
    endcase
  end

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      finishing <= 1'b0;
      drain <= '0;
      busy <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      memory <= '0;
      element <= '0;
      second <= 1'b0;
      row <= '0;
    end else if (start && switch_reset && !busy) begin
      running <= 1'b1;
      busy <= 1'b1;
      done <= 1'b0;
      fail <= 1'b0;
      memory <= '0;
      element <= '0;
      second <= 1'b0;
      row <= '0;
    end else if (busy && !switch_reset) begin
      // a release of the switching reset under the test stops it with a failure
      running <= 1'b0;
      finishing <= 1'b0;
      busy <= 1'b0;
      done <= 1'b1;
      fail <= 1'b1;
    end else begin
      if (mismatch) begin
        fail <= 1'b1;
      end
      if (running) begin
        if (two_ops && !second) begin
          second <= 1'b1;
        end else begin
          second <= 1'b0;
          if (!row_end) begin
            row <= descending ? row - 1'b1 : row + 1'b1;
          end else if (element != 3'd5) begin
            element <= element + 1'b1;
            row <= ((element == 3'd2) || (element == 3'd3)) ? last_row : 9'd0;
          end else if (memory != 3'd6) begin
            memory <= memory + 1'b1;
            element <= '0;
            row <= '0;
          end else begin
            running <= 1'b0;
            finishing <= 1'b1;
            drain <= '0;
          end
        end
      end
      if (finishing) begin
        drain <= drain + 1'b1;
        if (&drain) begin
          finishing <= 1'b0;
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // test inputs of the macros, registered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable <= 1'b0;
      bank_access <= '0;
      way_access <= '0;
      link_write <= 1'b0;
      link_read <= 1'b0;
      write <= 1'b0;
      address <= '0;
      write_value <= 1'b0;
      check_issue_q <= 1'b0;
    end else begin
      bist_enable <= busy && switch_reset;
      for (int b = 0; b < BANKS; b++) begin
        bank_access[b] <= running && (memory == b[2:0]);
      end
      way_access[0] <= running && (memory == 3'd4);
      way_access[1] <= running && (memory == 3'd5);
      link_write <= running && (memory == 3'd6) && op_write;
      link_read <= running && (memory == 3'd6) && !op_write;
      write <= op_write;
      address <= row;
      write_value <= op_value;
      check_issue_q <= running && !op_write;
    end
  end

  // expected values beside the read pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_macro_q <= 1'b0;
      check_q <= 1'b0;
    end else begin
      check_macro_q <= check_issue_q;
      check_q <= check_macro_q;
    end
  end

  always_ff @(posedge clk) begin
    value_issue_q <= op_value;
    memory_issue_q <= memory;
    value_macro_q <= value_issue_q;
    memory_macro_q <= memory_issue_q;
    value_q <= value_macro_q;
    memory_q <= memory_macro_q;
  end

  assign write_data = {64{write_value}};

  // the filter's read register follows this select one cycle after the macro samples
  assign way_select = (memory_macro_q == 3'd5);

  // the backgrounds are solid, so a word matches when all its bits equal the expected value
  always_comb begin
    mismatch = 1'b0;
    if (check_q) begin
      case (memory_q)
        3'd0, 3'd1, 3'd2, 3'd3: mismatch = value_q ? !(&bank_data[memory_q[1:0]]) : (|bank_data[memory_q[1:0]]);
        3'd4, 3'd5: mismatch = value_q ? !(&way_data) : (|way_data);
        default: mismatch = value_q ? !(&link_data) : (|link_data);
      endcase
    end
  end

endmodule
