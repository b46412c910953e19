# pin compatibility with release 1.0, and the reach of the spare clusters
PIN_RECORD := tests/cases/release_1.0_pins.txt
SPARE_LIMIT_UM := 210
SPARE_CHECK_LOGS := $(BUILD)/checks/final

.PHONY: pin-check spare-check
pin-check: $(BUILD)/final.def $(PIN_RECORD)
	mkdir -p $(SPARE_CHECK_LOGS)
	python3 scripts/pin_record.py check $(BUILD)/final.def $(PIN_RECORD) 2>&1 | tee $(SPARE_CHECK_LOGS)/pin_check.log

spare-check: $(BUILD)/final.def $(BUILD)/spares.csv
	mkdir -p $(SPARE_CHECK_LOGS)
	python3 scripts/spare_distance.py --def $(BUILD)/final.def --spares $(BUILD)/spares.csv --limit $(SPARE_LIMIT_UM) \
		--report $(SPARE_CHECK_LOGS)/spare_distance.rpt 2>&1 | tee $(SPARE_CHECK_LOGS)/spare_distance.log
