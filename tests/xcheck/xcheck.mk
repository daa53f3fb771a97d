XCHECK = scripts/xcheck.sh
XCHECK_WORK = build/xcheck

.PHONY: xcheck xcheck-netlist xcheck-bad

xcheck:
	$(XCHECK) -o $(XCHECK_WORK)/rtl rtl

xcheck-netlist:
	FLOW_HOME=$(FLOW_HOME) $(XCHECK) -o $(XCHECK_WORK)/netlist netlist $(NETLIST)

# Two faulty copies of the RTL: the valid bits of the result queue lose their reset
# (res_valid on clk), and apb_pready is left unconnected at the top (pclk). The check
# must report an unknown output on both (exit 1). A compile or tool error (exit 2)
# does not count.
XCHECK_BAD = $(XCHECK_WORK)/bad

xcheck-bad:
	rm -rf $(XCHECK_BAD)
	mkdir -p $(XCHECK_BAD)/result/rtl $(XCHECK_BAD)/pready/rtl
	cp rtl/*.v $(XCHECK_BAD)/result/rtl/
	cp rtl/*.v $(XCHECK_BAD)/pready/rtl/
	sed -i "s/valid <= 4'd0;/valid <= valid;/" $(XCHECK_BAD)/result/rtl/pdv_result_queue.v
	sed -i 's/\.apb_pready(apb_pready),/.apb_pready(),/' $(XCHECK_BAD)/pready/rtl/pdv.v
	! cmp -s rtl/pdv_result_queue.v $(XCHECK_BAD)/result/rtl/pdv_result_queue.v
	! cmp -s rtl/pdv.v $(XCHECK_BAD)/pready/rtl/pdv.v
	$(XCHECK) -o $(XCHECK_BAD)/result rtl $(XCHECK_BAD)/result/rtl; test $$? -eq 1
	$(XCHECK) -o $(XCHECK_BAD)/pready rtl $(XCHECK_BAD)/pready/rtl; test $$? -eq 1
	@echo "xcheck-bad: the check failed on both planted faults, as it must"
