"""The layout tool's message forms that scripts/check_views.py reads."""

# marks of the tool's errors and warnings in a reading log
ERROR_MARK = "[ERROR"
ERROR_START = "Error"
WARNING_MARK = "[WARNING"

# The views check's fault case writes this line into a reading log, in the
# form the tool reports an SDC command that it could not apply.
SDC_READ_ERROR = "[ERROR STA-0130] set_input_delay: -reference_pin names nothing."
