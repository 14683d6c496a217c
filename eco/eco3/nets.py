# Functions of revision B's registers that revision C connects to, for scripts/net_functions.py

ISSUE_STEP = "u_sequencer.issue_step[{}]$_DFF_P_"
LAST_STEP = "u_control_registers.last_step[{}]$_SDFF_PP1_"
CORE_RESET = "u_reset_control.core_reset$_DFF_P_"
ACCESS_STATE = "u_core_access.state[{}]$_SDFFE_PP0P_"
AXI_STATE = "u_axi_slave.state[{}]$_SDFFE_PP0P_"
ABORTED = "u_core_access.aborted$_SDFFE_PP1P_"
ADDRESS = "u_axi_slave.request_address[{}]$_DFF_P_"
WRITE = "u_axi_slave.request_write$_SDFF_PP0_"
STROBE = "u_axi_slave.request_strobe[{}]$_DFF_P_"
READ_DATA = "u_core_access.read_data[{}]$_DFF_P_"


def register_access(env):
    result = env.equals(env.bits(ACCESS_STATE, 3), 0) & env.equals(env.bits(AXI_STATE, 2), 1)
    result &= ~env.register(ABORTED)
    result &= env.equals([env.register(ADDRESS.format(bit)) for bit in range(8, 20)], 0)
    return result & env.ones


def breakpoint_access(env):
    offset = [env.register(ADDRESS.format(bit)) for bit in range(2, 8)]
    return register_access(env) & env.equals(offset, 5)


def breakpoint_write(env, byte):
    return breakpoint_access(env) & env.register(WRITE) & env.register(STROBE.format(byte))


def identity_read(env):
    offset = [env.register(ADDRESS.format(bit)) for bit in range(2, 8)]
    return register_access(env) & ~env.register(WRITE) & env.equals(offset, 0)


def final_step(env):
    return env.at_least(env.bits(ISSUE_STEP, 8), env.bits(LAST_STEP, 8))


def increment(env, bit):
    return env.increment(env.bits(ISSUE_STEP, 8))[bit]


# Force a register access on three quarters of the vectors, which it returns
def force_register_access(env, rng):
    access = env.random_mask(rng) | env.random_mask(rng)
    for bit in range(3):
        env.force(ACCESS_STATE.format(bit), 0, access)
    env.force(AXI_STATE.format(0), 1, access)
    env.force(AXI_STATE.format(1), 0, access)
    env.force(ABORTED, 0, access)
    for bit in range(8, 20):
        env.force(ADDRESS.format(bit), 0, access)
    return access


# Exercise the register decode on three quarters of the vectors and the breakpoint's
# offset on half of those
def BIAS(env, rng):
    access = force_register_access(env, rng)
    offset = access & env.random_mask(rng)
    for bit, value in zip(range(2, 8), (1, 0, 1, 0, 0, 0)):
        env.force(ADDRESS.format(bit), value, offset)


TARGETS = {
    "reset": lambda env: env.register(CORE_RESET),
    "final_step": final_step,
    "breakpoint_access": breakpoint_access,
    "breakpoint_write_0": lambda env: breakpoint_write(env, 0),
    "breakpoint_write_1": lambda env: breakpoint_write(env, 1),
    "hold_0": lambda env: ~(breakpoint_write(env, 0) | env.register(CORE_RESET)),
    "hold_1": lambda env: ~(breakpoint_write(env, 1) | env.register(CORE_RESET)),
}
for _bit in range(1, 8):
    TARGETS[f"increment_{_bit}"] = lambda env, bit=_bit: increment(env, bit)
    TARGETS[f"resume_step_{_bit}"] = lambda env, bit=_bit: ~final_step(env) & increment(env, bit)
TARGETS["carry_6"] = lambda env: env.equals(env.bits(ISSUE_STEP, 6), 63)
# Version bit 0 as revision A reads it, which revision B clears on an ID read
TARGETS["identity_16"] = lambda env: env.pin(READ_DATA.format(16), "D") | identity_read(env)
TARGETS["resume_step_0"] = lambda env: ~final_step(env) & ~env.register(ISSUE_STEP.format(0))
# The complement of the breakpoint's next state as revision B forms it
for _bit in range(8):
    TARGETS[f"step_next_{_bit}"] = lambda env, bit=_bit: env.pin(f"u_control_registers.breakpoint[{bit}]$_SDFFE_PP0P_", "D")
