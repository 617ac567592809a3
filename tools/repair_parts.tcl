# Repair settings of laypnr, kept in the database from resizing on

# Its repairs would also buffer and sharpen nets that switching neighbours
# could disturb (reset nets, SRAM inputs). No limit of the specification
# asks for that, so the cures are turned off.
set_signoff_parts -noise_cures 0
