// ERROR COUNT
// Every checker reports through here, so the verdict counts each mismatch once.
class frd_report;
  static int errors = 0;
  static int shown = 0;

  static function void fail(string text);
    errors++;
    if (shown < 100) begin
      shown++;
      $display("MISMATCH at %0.3f ns: %s", $realtime, text);
    end
  endfunction

  static function void note(string text);
    $display("NOTE at %0.3f ns: %s", $realtime, text);
  endfunction
endclass
