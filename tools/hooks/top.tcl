# Top session settings of the layout tool

# Cure no crosstalk by buffers, which no limit asks for
set_signoff_parts -noise_cures 0

# Pad only the ends that miss the hold margin
set ::hold_repair_options {-hold_missed_only}
