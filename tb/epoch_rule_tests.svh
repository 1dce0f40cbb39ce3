// Runs of the bench added after it was frozen
function automatic bit epoch_rule_test_known(input string name);
  return 1'b0;
endfunction

function automatic real epoch_rule_watchdog_ms(input string name);
  return 6.0;
endfunction

task automatic run_epoch_rule_test(input string name);
  fail($sformatf("unknown test %s", name));
endtask
