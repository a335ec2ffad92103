module recount_tb;

  logic [1:0] waiting;
  logic [3:0] slot_read;
  logic [3:0] slot_close;
  logic [2:0] slot_two;
  logic [2:1] pair_zero;
  logic       idle_zero;
  logic       packet_open;
  logic       close_now;
  logic       close_new;
  logic       fits;

  rtx_read_recount dut (.*);

  initial begin
    int table_file;
    int index;
    int expected;
    int rows;
    int errors;
    string path;
    if (!$value$plusargs("table=%s", path)) begin
      $fatal(1, "no +table=FILE");
    end
    table_file = $fopen(path, "r");
    if (table_file == 0) begin
      $fatal(1, "cannot read %s", path);
    end
    rows = 0;
    errors = 0;
    while ($fscanf(table_file, "%h %d", index, expected) == 2) begin
      {close_new, close_now, packet_open, idle_zero, pair_zero, slot_two, slot_close, slot_read, waiting} = 19'(index);
      #1;
      if (fits !== 1'(expected)) begin
        if (errors < 5) begin
          $display("ERROR input %05x: fits %b, the model's rule %0d", index, fits, expected);
        end
        errors++;
      end
      rows++;
    end
    if (rows != 1 << 19) begin
      $display("ERROR the table has %0d rows, not %0d", rows, 1 << 19);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS rtx_read_recount equals the model's rule on all %0d inputs", rows);
    end else begin
      $display("FAIL %0d of %0d inputs differ", errors, rows);
    end
    $finish;
  end

endmodule
