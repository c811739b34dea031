include flow/flow.mk
include tests/tests.mk
include eco/eco.mk
include flow/views.mk
