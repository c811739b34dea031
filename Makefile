include flow/flow.mk
include tests/tests.mk
