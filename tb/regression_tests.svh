// Runs added after the bench was frozen. Each file below lists its runs, with a line for each
// saying what it drives and checks.
`include "power_floor_tests.svh"
`include "epoch_rule_tests.svh"

function automatic bit regression_test_known(input string name);
  return power_floor_test_known(name) || epoch_rule_test_known(name);
endfunction

function automatic real regression_watchdog_ms(input string name);
  if (power_floor_test_known(name))
    return power_floor_watchdog_ms(name);
  return epoch_rule_watchdog_ms(name);
endfunction

task automatic run_regression_test(input string name);
  if (power_floor_test_known(name))
    run_power_floor_test(name);
  else if (epoch_rule_test_known(name))
    run_epoch_rule_test(name);
  else
    fail($sformatf("unknown test %s", name));
endtask
