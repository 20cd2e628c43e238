diff --git a/tests/netlist/four_state.py b/tests/netlist/four_state.py
index f9adae8..a0881fc 100644
--- a/tests/netlist/four_state.py
+++ b/tests/netlist/four_state.py
@@ -15,7 +15,7 @@ CONTROL = ["s_raw_tready", "s_coef_tready", "s_prev_tready", "s_prevbin_tready",
            "apb_pready", "apb_pslverr", "irq"]
 DATA = ["m_pix_tdata", "m_coef_tdata", "m_bin_tdata"]
 READS = ["ID", "STATUS", "ID", "STATUS", "STATUS"]
-ID_UPPER = 0x4E5501
+ID_UPPER = 0x4E5502
 
 parser = argparse.ArgumentParser()
 parser.add_argument("netlist", nargs="?", default=str(netlist.DEFAULT_NETLIST))
