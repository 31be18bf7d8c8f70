// Unit testbench checks

// The run script passes +skew=CASE to invert every check of one case, which
// shows that each check of that case can fail.
string  case_name = "";
string  skew_case = "";
integer case_checks = 0;
integer case_misses = 0;
integer cases_total = 0;
integer cases_failed = 0;

initial begin
    if (!$value$plusargs("skew=%s", skew_case))
        skew_case = "";
end

task automatic case_begin(input string name);
    case_name   = name;
    case_checks = 0;
    case_misses = 0;
    $display("INFO %0d ns: case %s", $time, name);
endtask

// A check outside every case counts as a failed case of its own.
task automatic check(input bit ok, input string what);
    bit passed;
    if (case_name == "") begin
        if (!ok) begin
            cases_total = cases_total + 1;
            cases_failed = cases_failed + 1;
            $display("CASE outside FAIL %0d ns: %s", $time, what);
        end
        return;
    end
    passed = (case_name == skew_case) ? !ok : ok;
    case_checks = case_checks + 1;
    if (!passed) begin
        case_misses = case_misses + 1;
        if (case_misses <= 8)
            $display("ERROR %0d ns: %s: %s", $time, case_name, what);
    end
endtask

task automatic check_eq(input logic [511:0] got, input logic [511:0] want, input string what);
    check(got === want, $sformatf("%s is 0x%0h, expected 0x%0h", what, got, want));
endtask

task automatic case_end();
    cases_total = cases_total + 1;
    if (case_checks == 0) begin
        cases_failed = cases_failed + 1;
        $display("CASE %s FAIL 0 of 0 checks ran", case_name);
    end else if (case_misses != 0) begin
        cases_failed = cases_failed + 1;
        $display("CASE %s FAIL %0d of %0d checks", case_name, case_misses, case_checks);
    end else begin
        $display("CASE %s PASS %0d checks", case_name, case_checks);
    end
    case_name = "";
endtask

task automatic tests_done();
    $display("DONE %0d cases, %0d failed", cases_total, cases_failed);
    $finish(0);
endtask
