set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(ECO_EXTRACT_DB)

# The platform gives M8 and M9 no resistance. They carry supply only, and take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_EXTRACT_SPEF)
