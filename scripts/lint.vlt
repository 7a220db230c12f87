`verilator_config
lint_off -file "*/platforms/asap7/*"
lint_off -file "*/sim/*"
