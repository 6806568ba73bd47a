# pins, their sides and their order along each side against release 1.4's

# Release 1.4's pin order equals release 1.3's. The new file is the pin order table of the views or
# a placed DEF, and it is read as it stands, so a missing one fails the check.
PIN_ORDER_REFERENCE ?= reference/release_1_3/pins.txt
PIN_ORDER_NEW ?= $(BUILD)/compact/views/$(DESIGN)_pins.txt
PIN_ORDER_DIR = $(BUILD)/checks
PIN_FAULT_DIR = $(PIN_ORDER_DIR)/pin_order_fault
PIN_FAULT_PINS = rx_data3[7] rx_data3[6]

.PHONY: check-pin-order check-pin-order-fault

check-pin-order:
	@mkdir -p $(PIN_ORDER_DIR)
	@python3 checks/pin_order.py $(PIN_ORDER_REFERENCE) $(PIN_ORDER_NEW) > $(PIN_ORDER_DIR)/pin_order.rpt 2>&1; \
	status=$$?; \
	cat $(PIN_ORDER_DIR)/pin_order.rpt; \
	grep -q '^PIN ORDER PASS' $(PIN_ORDER_DIR)/pin_order.rpt || status=1; \
	echo "report in $(PIN_ORDER_DIR)/pin_order.rpt"; \
	exit $$status

# The new file must pass as it is, and its copy with two pins of one side swapped must fail on
# those two pins alone.
check-pin-order-fault:
	@mkdir -p $(PIN_FAULT_DIR)
	@rm -f $(PIN_FAULT_DIR)/*
	@summary=$(PIN_FAULT_DIR)/fault.rpt; \
	good=$(PIN_FAULT_DIR)/good.rpt; \
	faulty=$(PIN_FAULT_DIR)/swapped$(suffix $(PIN_ORDER_NEW)); \
	report=$(PIN_FAULT_DIR)/swapped.rpt; \
	status=0; \
	python3 checks/pin_order.py $(PIN_ORDER_REFERENCE) $(PIN_ORDER_NEW) > $$good 2>&1; \
	echo "good: $$(tail -n 1 $$good)" | tee $$summary; \
	grep -q '^PIN ORDER PASS' $$good || status=1; \
	python3 checks/pin_order.py --swap $(foreach pin,$(PIN_FAULT_PINS),'$(pin)') $$faulty \
		$(PIN_ORDER_REFERENCE) $(PIN_ORDER_NEW) > $(PIN_FAULT_DIR)/swap.log 2>&1 || rm -f $$faulty; \
	tee -a $$summary < $(PIN_FAULT_DIR)/swap.log; \
	if [ -s $$faulty ]; then \
		python3 checks/pin_order.py $(PIN_ORDER_REFERENCE) $$faulty > $$report 2>&1; \
		checked=$$?; \
		grep -E '^(missing|extra|side|order|shapes|tie) |^PIN ORDER' $$report | sed 's/^/    /' | tee -a $$summary; \
		caught=$$(sed -n 's/^order \([^:]*\):.*/\1/p' $$report | sort | paste -sd ' '); \
		others=$$(grep -cvE '^(reference|new): |^order |^PIN ORDER ' $$report); \
		expected=$$(printf '%s\n' $(foreach pin,$(PIN_FAULT_PINS),'$(pin)') | sort | paste -sd ' '); \
		if [ $$checked -ne 0 ] && grep -q '^PIN ORDER FAIL' $$report && [ "$$caught" = "$$expected" ] && [ $$others = 0 ]; then \
			echo "swapped copy: the check failed on $$caught, as it must" | tee -a $$summary; \
		else \
			echo "swapped copy: the check gave exit $$checked on '$${caught:-no pin}' and $$others other differences, not a failure on $$expected alone" | tee -a $$summary; \
			status=1; \
		fi; \
	else \
		status=1; \
	fi; \
	if [ $$status = 0 ]; then echo "PIN ORDER FAULT PASS: the swap of $(PIN_FAULT_PINS) was caught" | tee -a $$summary; \
	else echo "PIN ORDER FAULT FAIL: the new file did not pass or the swap was not caught alone" | tee -a $$summary; fi; \
	echo "report in $$summary"; \
	exit $$status
