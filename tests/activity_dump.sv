// Switching activity of the design under test, written as SAIF from time 0 when +activity=FILE is given.
module activity_dump;

  string file_name;

  initial begin
    if ($value$plusargs("activity=%s", file_name)) begin
      $dumpfile(file_name);
      $dumpvars(0, `ACTIVITY_SCOPE);
    end
  end

endmodule
