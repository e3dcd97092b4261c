# Registers whose next state revision B alters only in states that the
# sweep's runs from reset do not reach: the overflow flag set with the pop
# after a scan removing the last live header.
u_core.u_ingress.hdr_ready_q
u_core.u_ingress.probe_ready_q
u_core.u_index.lookup_hold
