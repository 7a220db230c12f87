`verilator_config
lint_off -file "*/platforms/asap7/*"
lint_off -file "*/sim/*"

// The kit cell models carry specify blocks and a timescale of their own.
lint_off -rule SPECIFYIGN -file "*asap7sc7p5t*"
lint_off -rule TIMESCALEMOD
