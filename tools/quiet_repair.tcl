# Repair without crosstalk cures

# laypnr's repair buffers nets over hardened blocks against crosstalk, which no limit asks for.
# At the top that took thousands of buffers in the crowded strips, so the cures are turned off.
set_signoff_parts -noise_cures 0
