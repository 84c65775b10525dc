# the router's repairs would also buffer nets into and over the hardened tiles against crosstalk, which
# no sign-off limit asks for: at the top that was 15,960 buffers on 14,925 nets in one global-route repair
set_signoff_parts -noise_cures 0

# cells are not legal yet and the ideal clock net fails pulse-width checks, so the run ends on timing coverage;
# the stage checks supplies and macros itself
check_run timed
