# Top session settings of the layout tool

# Cure no crosstalk by buffers, which no limit asks for
set_signoff_parts -noise_cures 0
