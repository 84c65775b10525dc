# release 1.5's mutants drawn from the modules that the ECO's patch changes (the register port, the
# crossing unit, the rebalancer and the top); every other module is simulated as written
include = ["signoff/pre_top_eco.toml"]

[[mutants.keep]]
module = "cg_clock_gate"
reason = "unchanged by the ECO; its mutants are drawn in the ECO's own configuration"

[[mutants.keep]]
module = "sync_bit"
reason = "unchanged by the ECO; its mutants are drawn in the ECO's own configuration"

[[mutants.keep]]
module = "pre_hub"
reason = "unchanged by the ECO; its mutants are drawn in the ECO's own configuration"

[[mutants.keep]]
module = "pre_load"
reason = "unchanged by the ECO; its mutants are drawn in the ECO's own configuration"

[[mutants.keep]]
module = "pre_out"
reason = "unchanged by the ECO; its mutants are drawn in the ECO's own configuration"

[[mutants.keep]]
module = "pre_out_fifo"
reason = "unchanged by the ECO; its mutants are drawn in the ECO's own configuration"

[[mutants.keep]]
module = "pre_power_rsqrt"
reason = "unchanged by the ECO; its mutants are drawn in the ECO's own configuration"

[[mutants.keep]]
module = "pre_power_totals"
reason = "unchanged by the ECO; its mutants are drawn in the ECO's own configuration"

[[mutants.keep]]
module = "pre_rdcap"
reason = "unchanged by the ECO; its mutants are drawn in the ECO's own configuration"

[[mutants.keep]]
module = "pre_regs_field"
reason = "unchanged by the ECO; its mutants are drawn in the ECO's own configuration"

[[mutants.keep]]
module = "pre_revision_bit"
reason = "unchanged by the ECO; its mutants are drawn in the ECO's own configuration"

[[mutants.keep]]
module = "pre_rowbuild"
reason = "unchanged by the ECO; its mutants are drawn in the ECO's own configuration"

[[mutants.keep]]
module = "pre_seq"
reason = "unchanged by the ECO; its mutants are drawn in the ECO's own configuration"

[[mutants.keep]]
module = "pre_sram"
reason = "unchanged by the ECO; its mutants are drawn in the ECO's own configuration"

[[mutants.keep]]
module = "pre_wb"
reason = "unchanged by the ECO; its mutants are drawn in the ECO's own configuration"

[[mutants.keep]]
module = "qr_*"
reason = "unchanged by the ECO; its mutants are drawn in the ECO's own configuration"
