# The top's abstract without its test_mode pin
/^  PIN test_mode$/,/^  END test_mode$/d
