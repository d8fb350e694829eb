# $(call held_equivalence,RTL_FILES,NETLIST,STAGES,FOLDER,HELD,KEYS) proves NETLIST
# equal to RTL_FILES in functional mode as the equivalence macro does, with the HELD
# inputs (a map body such as 'ahb_hwdata[31]': 0) held beside scan_en, and the job
# lines KEYS added (words 'key:~value'). Registers are paired
# freely, both resets are held for eight cycles first, and the RTL then takes whatever
# state serves, so a register that only the RTL has is judged by what it shows at the
# outputs. The status goes to FOLDER/status.
define held_equivalence
rm -rf $(4) && mkdir -p $(4)/in
gatesyn ref --top $(TOP) $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
  --findings $(4)/in/ref.findings -o $(4)/in/ref.v $(1) > $(4)/ref.log 2>&1 \
  || { tail -20 $(4)/ref.log; exit 1; }
python3 scripts/drop_ports.py $(2) $(4)/in/net.v --top $(TOP) --port scan_out
if [ -d $(3) ]; then cp -r $(3) $(4)/in/stages; fi
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(TOP)'"; \
  echo "verilog_design2_top: '$(TOP)'"; \
  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),'$(lib)'))]"; \
  echo "mode: replace"; \
  echo "reset: {core_rst_n: 0, fab_rst_n: 0}"; \
  echo "reset_cycles: 8"; \
  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(4)/in/ref.findings; \
    then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
  echo "coarse_cells: true"; \
  echo "clock: ['core_clk', 'fab_clk']"; \
  echo "constants: {scan_en: 0$(if $(5),$(comma) $(5))}"; \
  echo "control_rule: off"; \
  $(foreach key,$(6),echo "$(subst ~, ,$(key))";) \
  if [ -d $(4)/in/stages ]; then echo "hints: ['in/stages']"; fi; \
  echo "budget_wall_s: $(EQ_BUDGET_S)"; \
  echo "threads: $(THREADS)"; \
  echo "report_json: report.json"; \
  echo "log_file: checker.log"; } > $(4)/job.yaml
cd $(4) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; echo $$status > status; tail -3 run.log; exit $$status
endef

# The change's proof: its one new register lies in a spare flop behind a spare
# clock gate, so that gate may stand for an enable, and a pass says so. (A register
# that holds the complement may be allowed only with registers paired, which the
# spare flops rule out.)
CHANGE_EQ_KEYS := clock_gates:~as_enables
