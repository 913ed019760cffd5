# Layout tool

LAYOUT_EXE ?= laypnr
export OPENROAD_EXE := $(shell command -v $(LAYOUT_EXE))

# Pictures come from the open tool, which cannot read the layout tool's database
PICTURE_EXE ?= openroad

# The tree builder's own limits, in ps: skew with a reserve for routing, and slew at the registers
LAYOUT_TOOL_SETTINGS := CTS_LIMITS='-max_skew 25 -max_slew 45'

# The layout tool's notice that a session reads no LEF, which a timing session on netlists alone
# always prints; the hand-off constraints' check ignores it and nothing else
LAYOUT_TIMING_NOTICE := LPN-0068
