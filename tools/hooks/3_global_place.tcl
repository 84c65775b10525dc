# cells are not legal yet and the ideal clock net fails pulse-width checks, so the run ends on timing coverage;
# the stage checks supplies and macros itself
check_run timed
