// SECDED coder testbench: every single flip corrected, every double flagged

// Checker and top share this file.
/* verilator lint_off DECLFILENAME */
module secded_check #(
  parameter int DATA_BITS = 29,
  parameter int ECC_BITS  = 7,
  parameter int TRIALS    = 2000
) (
  output int   errors,
  output logic done
);

  localparam int CODE_BITS = DATA_BITS + ECC_BITS;

  logic [DATA_BITS-1:0] data;
  logic [ECC_BITS-1:0]  ecc;
  logic [DATA_BITS-1:0] data_in;
  logic [ECC_BITS-1:0]  ecc_in;
  logic [DATA_BITS-1:0] data_out;
  logic                 corrected;
  logic                 detected;

  secded_encoder #(.DATA_BITS(DATA_BITS), .ECC_BITS(ECC_BITS)) encoder (.data, .ecc);

  secded_decoder #(.DATA_BITS(DATA_BITS), .ECC_BITS(ECC_BITS)) decoder (
    .data_in, .ecc_in, .data_out, .corrected, .detected
  );

  // Reference code built position by position
  function automatic logic [ECC_BITS-1:0] reference_ecc(logic [DATA_BITS-1:0] value);
    logic [ECC_BITS-1:0] check = '0;
    int next = 0;
    for (int pos = 1; next < DATA_BITS; pos++) begin
      if ((pos & (pos - 1)) == 0) continue;
      for (int j = 0; j < ECC_BITS - 1; j++)
        if (pos[j]) check[j] ^= value[next];
      next++;
    end
    check[ECC_BITS-1] = ^{value, check[ECC_BITS-2:0]};
    return check;
  endfunction

  task automatic apply(logic [CODE_BITS-1:0] word);
    {ecc_in, data_in} = word;
    #1;
  endtask

  initial begin
    logic [CODE_BITS-1:0] word;
    errors = 0;
    done   = 0;

    for (int trial = 0; trial < TRIALS; trial++) begin
      data = DATA_BITS'({$urandom, $urandom});
      if (trial == 0) data = '0;
      if (trial == 1) data = '1;
      if (trial == 2) data = DATA_BITS'(1);
      #1;

      // encoding
      if (ecc !== reference_ecc(data)) begin
        $display("ERROR %0d bits: data %h ecc %h expected %h", DATA_BITS, data, ecc,
                 reference_ecc(data));
        errors++;
      end
      if (trial == 2 && ecc !== ECC_BITS'({1'b1, {(ECC_BITS - 3){1'b0}}, 2'b11})) begin
        $display("ERROR %0d bits: ecc of data 1 is %b", DATA_BITS, ecc);
        errors++;
      end

      // clean word
      apply({ecc, data});
      if (data_out !== data || corrected || detected) begin
        $display("ERROR %0d bits: clean word %h flagged", DATA_BITS, data);
        errors++;
      end

      // every single flip
      for (int a = 0; a < CODE_BITS; a++) begin
        word = {ecc, data};
        word[a] = ~word[a];
        apply(word);
        if (data_out !== data || !corrected || detected) begin
          $display("ERROR %0d bits: flip %0d of %h gives %h c%0d d%0d", DATA_BITS, a, data,
                   data_out, corrected, detected);
          errors++;
        end
      end

      // every double flip
      for (int a = 0; a < CODE_BITS; a++)
        for (int b = a + 1; b < CODE_BITS; b++) begin
          word = {ecc, data};
          word[a] = ~word[a];
          word[b] = ~word[b];
          apply(word);
          if (!detected || corrected) begin
            $display("ERROR %0d bits: flips %0d,%0d of %h missed", DATA_BITS, a, b, data);
            errors++;
          end
        end
    end
    $display("secded %0d+%0d: %0d words, %0d errors", DATA_BITS, ECC_BITS, TRIALS, errors);
    done = 1;
  end

endmodule

module secded_tb;

  int   errors_raw, errors_table, errors_histogram;
  logic done_raw, done_table, done_histogram;

  secded_check #(.DATA_BITS(29), .ECC_BITS(7), .TRIALS(400)) raw_word (
    .errors(errors_raw), .done(done_raw)
  );
  secded_check #(.DATA_BITS(12), .ECC_BITS(6), .TRIALS(400)) table_word (
    .errors(errors_table), .done(done_table)
  );
  secded_check #(.DATA_BITS(21), .ECC_BITS(6), .TRIALS(400)) histogram_word (
    .errors(errors_histogram), .done(done_histogram)
  );

  // Trigger FIFO and event buffer widths
  int   errors_trigger;
  logic done_trigger;
  int   errors_event;
  logic done_event;

  secded_check #(.DATA_BITS(40), .ECC_BITS(7), .TRIALS(400)) trigger_word (
    .errors(errors_trigger), .done(done_trigger)
  );
  secded_check #(.DATA_BITS(64), .ECC_BITS(8), .TRIALS(400)) event_word (
    .errors(errors_event), .done(done_event)
  );

  initial begin
    wait (done_raw && done_table && done_histogram && done_trigger && done_event);
    if (errors_raw + errors_table + errors_histogram + errors_trigger + errors_event != 0) begin
      $display("FAIL secded_tb");
      $fatal(1);
    end
    $display("PASS secded_tb");
    $finish;
  end

endmodule

/* verilator lint_on DECLFILENAME */
