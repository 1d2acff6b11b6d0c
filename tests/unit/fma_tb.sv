// ----------------------------------------------------------------------------
// fma_tb.sv  FMA unit testbench against model vectors
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module fma_tb;

  localparam int Latency = 4;

  logic        clk = 1'b0;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] c;
  logic [31:0] result;

  always #0.5 clk = ~clk;

  lu_fma dut (
    .clk    (clk),
    .a      (a),
    .b      (b),
    .c      (c),
    .result (result)
  );

  // vectors
  logic [31:0] vector_a [$];
  logic [31:0] vector_b [$];
  logic [31:0] vector_c [$];
  logic [31:0] vector_r [$];

  task automatic load(input string path);
    int          file;
    int          fields;
    logic [31:0] word_a;
    logic [31:0] word_b;
    logic [31:0] word_c;
    logic [31:0] word_r;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %h\n", word_a, word_b, word_c, word_r);
      if (fields == 4) begin
        vector_a.push_back(word_a);
        vector_b.push_back(word_b);
        vector_c.push_back(word_c);
        vector_r.push_back(word_r);
      end else if (fields > 0) begin
        $fatal(1, "unparsed line %0d in %s", vector_a.size() + 1, path);
      end
    end
    $fclose(file);
  endtask

  // stimulus and check
  initial begin
    string path;
    int    count;
    int    errors;
    int    index;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "missing +vectors=FILE");
    end
    load(path);
    count  = vector_a.size();
    errors = 0;
    if (count == 0) begin
      $fatal(1, "no vectors in %s", path);
    end

    for (int cycle = 0; cycle < count + Latency; cycle++) begin
      @(negedge clk);
      index = cycle - Latency;
      if (index >= 0) begin
        if (result !== vector_r[index]) begin
          errors++;
          if (errors <= 20) begin
            $display("MISMATCH %0d: a=%08h b=%08h c=%08h got=%08h expected=%08h",
                     index, vector_a[index], vector_b[index], vector_c[index],
                     result, vector_r[index]);
          end
        end
      end
      if (cycle < count) begin
        a = vector_a[cycle];
        b = vector_b[cycle];
        c = vector_c[cycle];
      end else begin
        a = 32'hx;
        b = 32'hx;
        c = 32'hx;
      end
    end

    if (errors != 0) begin
      $error("FAIL fma_tb: %0d vectors, %0d mismatches", count, errors);
    end else begin
      $display("PASS fma_tb: %0d vectors", count);
    end
    $finish;
  end

endmodule
