// Runs added after the bench was frozen (see tb/README.rst, Runs)
function automatic bit regression_test_known(input string name);
  return 1'b0;
endfunction

function automatic real regression_watchdog_ms(input string name);
  return 6.0;
endfunction

task automatic run_regression_test(input string name);
  fail($sformatf("unknown test %s", name));
endtask
