# Crossings of the top

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously at the pins and reach only reset synchronizers, core_rst_n one in each clock domain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "scan shift keeps the reset synchronizers out of the chains, so the resets still reach only them"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cross_request*"]
reason = "the register port's request level, which the front end raises for an access and holds until it takes the acknowledge, or drops while the core is in reset and raises again after it"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cross_ack*"]
reason = "the core's acknowledge level, raised once the access is performed and held until the request falls; a core reset clears it, and from the fall of core_rst_n the front end takes no acknowledge until it has raised its request again after the reset"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_write*", "u_regs.hold_addr*", "u_regs.hold_wdata*"]
reason = "loaded when an access starts and held until the front end takes its acknowledge, also across a core reset that repeats the access; the core reads them only under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata*"]
reason = "loaded only in the core cycle in which the acknowledge rises and held while it is high; the front end takes them only with an acknowledge that it accepts, never with one in flight when a core reset falls"
