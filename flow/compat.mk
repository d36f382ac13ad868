# Pin compatibility with a released abstract

# The main line holds release 2.0's pins by their offsets. The derivative
# holds release 3.0's by name, edge, layer and order, and its own floorplan
# sets their offsets, its die and its supply stripes.
PIN_REFERENCE_RELEASE_rosefinch := 2.0
PIN_REFERENCE_COMMIT_rosefinch := fc23461
PIN_REFERENCE_RELEASE_rosefinch_2k := 3.0
PIN_REFERENCE_COMMIT_rosefinch_2k := 3700587
PIN_COMPAT_RULES_rosefinch_2k := --macro $(DESIGN) --own-floorplan

PIN_COMPAT_LEF ?= $(BUILD_DIR)/$(DESIGN).lef
PIN_REFERENCE_RELEASE ?= $(PIN_REFERENCE_RELEASE_$(DESIGN))
PIN_REFERENCE_COMMIT ?= $(PIN_REFERENCE_COMMIT_$(DESIGN))
PIN_REFERENCE := tests/compat/rosefinch-$(PIN_REFERENCE_RELEASE).pins
PIN_COMPAT_RULES := $(PIN_COMPAT_RULES_$(DESIGN))
PIN_COMPAT_WORK := $(BUILD_DIR)/checks/pin_compat_self_test

.PHONY: pin-compat pin-compat-self-test pin-reference

pin-compat:
	python3 scripts/pin_compat.py --reference $(PIN_REFERENCE) --lef $(PIN_COMPAT_LEF) $(PIN_COMPAT_RULES)

# Damaged copies of the abstract must be refused, and a grown die accepted.
# Under the derivative's rules a moved pin that keeps its rank passes too,
# and two swapped pins must still fail.
pin-compat-self-test:
	@rm -rf $(PIN_COMPAT_WORK)
	python3 scripts/pin_compat.py --self-test --reference $(PIN_REFERENCE) --lef $(PIN_COMPAT_LEF) $(PIN_COMPAT_RULES) \
	  --work $(PIN_COMPAT_WORK)

# Regenerate the reference from the released abstract, which the build
# does not keep
pin-reference:
	@test -n "$(PIN_REFERENCE_LEF)" || { echo "pin reference: set PIN_REFERENCE_LEF to the abstract of release $(PIN_REFERENCE_RELEASE)"; exit 1; }
	python3 scripts/pin_compat.py --write-reference $(PIN_REFERENCE_LEF) --release $(PIN_REFERENCE_RELEASE) \
	  --commit $(PIN_REFERENCE_COMMIT) --output $(PIN_REFERENCE)
