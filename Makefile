PYTHON ?= python3
export PYTHONPATH := $(CURDIR)/model
SEEDS ?= 1 2 3 4

.PHONY: ci test lint model-test unit tb synth pack pnr floorplan model ooc coverage netlist four-state rates release mutants clean

# the README's test command, run by .ci/run
ci:
	$(PYTHON) tools/run_checks.py ci

test: ci

lint:
	tools/lint.sh

model-test:
	$(PYTHON) -m pytest tests/model -q

unit:
	$(PYTHON) tools/run_checks.py unit

tb:
	$(PYTHON) tools/run_checks.py tb

synth:
	mkdir -p build/top
	yosys -q -l build/top/synth.log -s flow/synth.ys

# --pack-only exits 0 even when the design is larger than the device
pack:
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json build/top/rrs_top.json \
	  --lpf constraints/rrs.lpf --pack-only -l build/top/pack.log > /dev/null
	$(PYTHON) tools/check_fit.py build/top/pack.log

# full-size place and route on every seed, side by side. The reports run
# even when a seed fails, and the target fails if any seed leaves no routed
# design or bitstream, or if timing is not met on the committed seed and one other
pnr: synth
	$(MAKE) pack
	printf '%s\n' $(SEEDS) | xargs -P 4 -I{} flow/pnr.sh {} $(PNR_OPTIONS); seeds=$$?; \
	  $(PYTHON) tools/timing_report.py $(foreach s,$(SEEDS),build/top/seed$(s)); timing=$$?; \
	  $(PYTHON) tools/gray_skew.py constraints/rrs.lpf build/top/seed$(firstword $(SEEDS))/report.json \
	    --crossings constraints/crossings.json; gray=$$?; \
	  $(PYTHON) tools/placement_png.py build/top/seed$(firstword $(SEEDS))/routed.json build/top/placement.png; \
	  exit $$(( seeds || timing || gray ))

# block-ram sites from the placement of the first seed of the last make pnr
floorplan:
	$(PYTHON) tools/ebr_floorplan.py build/top/seed$(firstword $(SEEDS))/place constraints/ebr_sites.txt \
	  --source "$$(git rev-parse --short HEAD), seed $(firstword $(SEEDS))"

model:
	command -v rumur >/dev/null || (apt-get update -q && apt-get install -y -q rumur)
	$(MAKE) -f formal/murphi/Makefile.inc model
	$(MAKE) -f formal/murphi/Makefile.inc model-planted

ooc:
	$(PYTHON) tools/run_checks.py ooc

# line coverage of the RTL by every top-level case, behavioral build
coverage:
	rm -rf build/coverage
	COVERAGE=1 RRS_OUT=build/coverage tests/tb/run.sh behav all -j 6; cases=$$?; \
	  $(PYTHON) tools/line_coverage.py --info build/coverage/coverage.info build/coverage/behav/cases/*/coverage.dat; \
	  lines=$$?; exit $$(( cases || lines ))

# the top-level testbench on the synthesized netlist, about 70 minutes
netlist:
	tests/tb/run_netlist.sh message_lengths

# the four-state Icarus run of the top level in both builds, through SDRAM
# initialization and a short traffic case
four-state:
	tests/tb/run_icarus.sh behav; behav=$$?; tests/tb/run_icarus.sh ecp5; ecp5=$$?; \
	  exit $$(( behav || ecp5 ))

mutants:
	$(PYTHON) tools/mutate.py run

# full-length runs at line rate in both builds, two at a time, each with the
# rate figures of its run (tests/cases/make_rate_cases.py)
rates:
	$(PYTHON) tools/run_checks.py rates --jobs 2 --logs build/checks/rates

release: ci pnr model ooc coverage netlist four-state rates

clean:
	rm -rf build/*
