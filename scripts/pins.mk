# Pin order for chip integration, from the routed layout of a recorded run

PIN_ORDER_DEF ?= build/flow/final/grimma_op.def
PIN_ORDER_FILE ?= doc/pin_order.csv

# The run's name goes into the file's first line, so it must be given: make pin-order PIN_ORDER_RUN=signoff-5
pin-order:
	@test -n "$(PIN_ORDER_RUN)" || { echo "pin-order: give the run that built $(PIN_ORDER_DEF), as PIN_ORDER_RUN=NAME"; exit 1; }
	@test -f $(PIN_ORDER_DEF) || { echo "pin-order: no layout $(PIN_ORDER_DEF)"; exit 1; }
	python3 scripts/pin_order.py --def $(PIN_ORDER_DEF) --run $(PIN_ORDER_RUN) --out $(PIN_ORDER_FILE)

.PHONY: pin-order

# A routed layout's pins against the committed pin order file, every line but the one naming the run
check-pin-order:
	@test -f $(PIN_ORDER_DEF) || { echo "FAIL check-pin-order: no layout $(PIN_ORDER_DEF)"; exit 1; }
	@mkdir -p build/checks
	python3 scripts/pin_order.py --def $(PIN_ORDER_DEF) --run check --out build/checks/pin_order.csv
	@if diff <(tail -n +2 $(PIN_ORDER_FILE)) <(tail -n +2 build/checks/pin_order.csv) > build/checks/pin_order.diff; then \
	    echo "PASS pin order of $(PIN_ORDER_DEF): as $(PIN_ORDER_FILE)"; \
	else head -n 10 build/checks/pin_order.diff; echo "FAIL pin order of $(PIN_ORDER_DEF): differs from $(PIN_ORDER_FILE)"; exit 1; fi

.PHONY: check-pin-order
