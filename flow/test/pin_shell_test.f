flow/test/pin_shell_test.sv
