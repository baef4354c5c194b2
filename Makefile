include flow.mk
include ci.mk
include targets.mk
include model/model.mk
include timing.mk
include signoff.mk
include scan.mk
include eco.mk
