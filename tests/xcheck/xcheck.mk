XCHECK = scripts/xcheck.sh
XCHECK_WORK = build/xcheck
XCHECK_RTL = $(BLOCK_SRC)/rtl

.PHONY: xcheck xcheck-netlist xcheck-bad

xcheck: block-source
	$(XCHECK) -o $(XCHECK_WORK)/rtl rtl $(XCHECK_RTL)

xcheck-netlist:
	FLOW_HOME=$(FLOW_HOME) $(XCHECK) -o $(XCHECK_WORK)/netlist netlist $(NETLIST)

# Two faulty copies of the RTL: the slot valid bits of the result queue lose their reset
# (res_valid on clk), and apb_pready is left unconnected at the top (pclk). The check
# must report an unknown output on both (exit 1). A compile or tool error (exit 2)
# does not count.
XCHECK_BAD = $(XCHECK_WORK)/bad

xcheck-bad: block-source
	rm -rf $(XCHECK_BAD)
	mkdir -p $(XCHECK_BAD)/result/rtl $(XCHECK_BAD)/pready/rtl
	cp $(XCHECK_RTL)/*.v $(XCHECK_BAD)/result/rtl/
	cp $(XCHECK_RTL)/*.v $(XCHECK_BAD)/pready/rtl/
	sed -i "s/ready <= 1'b0;/ready <= ready;/" $(XCHECK_BAD)/result/rtl/pdv_result_queue.v
	sed -i 's/\.apb_pready(apb_pready),/.apb_pready(),/' $(XCHECK_BAD)/pready/rtl/pdv.v
	! cmp -s $(XCHECK_RTL)/pdv_result_queue.v $(XCHECK_BAD)/result/rtl/pdv_result_queue.v
	! cmp -s $(XCHECK_RTL)/pdv.v $(XCHECK_BAD)/pready/rtl/pdv.v
	$(XCHECK) -o $(XCHECK_BAD)/result rtl $(XCHECK_BAD)/result/rtl; test $$? -eq 1
	$(XCHECK) -o $(XCHECK_BAD)/pready rtl $(XCHECK_BAD)/pready/rtl; test $$? -eq 1
	@echo "xcheck-bad: the check failed on both planted faults, as it must"
