# Functions of revision C's registers that revision D connects to, for scripts/net_functions.py

SECOND = "u_reset_control.u_reset_sync.second$_DFF_P_"
CLUSTER_RESET = "u_reset_control.cluster_reset$_DFF_P_"
CORE_RESET = "u_reset_control.core_reset$_DFF_P_"
ACCESS_STATE = "u_core_access.state[{}]$_SDFFE_PP0P_"
AXI_STATE = "u_axi_slave.state[{}]$_SDFFE_PP0P_"
ABORTED = "u_core_access.aborted$_SDFFE_PP1P_"
ADDRESS = "u_axi_slave.request_address[{}]$_DFF_P_"
WRITE = "u_axi_slave.request_write$_SDFF_PP0_"
READ_DATA = "u_core_access.read_data[{}]$_DFF_P_"
IDLE, RESPOND = 0, 5


def register_access(env):
    result = env.equals(env.bits(ACCESS_STATE, 3), IDLE) & env.equals(env.bits(AXI_STATE, 2), 1)
    result &= ~env.register(ABORTED)
    result &= env.equals([env.register(ADDRESS.format(bit)) for bit in range(8, 20)], 0)
    return result & env.ones


def identity_read(env):
    offset = [env.register(ADDRESS.format(bit)) for bit in range(2, 8)]
    return register_access(env) & ~env.register(WRITE) & env.equals(offset, 0)


# Exercise the engine's and slave's states, and the ID read, on part of the vectors
def BIAS(env, rng):
    access = env.random_mask(rng) | env.random_mask(rng)
    for bit in range(3):
        env.force(ACCESS_STATE.format(bit), 0, access)
    env.force(AXI_STATE.format(0), 1, access)
    env.force(AXI_STATE.format(1), 0, access)
    env.force(ABORTED, 0, access)
    for bit in range(8, 20):
        env.force(ADDRESS.format(bit), 0, access)
    offset = access & env.random_mask(rng)
    for bit in range(2, 8):
        env.force(ADDRESS.format(bit), 0, offset)
    respond = ~access & env.random_mask(rng) & env.ones
    for bit, value in zip(range(3), (1, 0, 1)):
        env.force(ACCESS_STATE.format(bit), value, respond)


TARGETS = {
    "synchronized_reset": lambda env: ~env.register(SECOND) & env.ones,
    "cluster_reset": lambda env: env.register(CLUSTER_RESET),
    "reset": lambda env: env.register(CORE_RESET),
    "idle": lambda env: env.equals(env.bits(ACCESS_STATE, 3), IDLE),
    "acknowledge": lambda env: env.equals(env.bits(ACCESS_STATE, 3), RESPOND),
    "aborted": lambda env: env.register(ABORTED),
    "aborted_kept": lambda env: env.register(ABORTED) & env.equals(env.bits(AXI_STATE, 2), 1),
    "request": lambda env: env.equals(env.bits(AXI_STATE, 2), 1),
    "identity_read": identity_read,
}
# Version bits as revision B reads them on an ID read (version 2), and the next state of bit
# 18 as revision C forms it
for _bit in (16, 17):
    TARGETS[f"identity_clear_{_bit}"] = \
        lambda env, bit=_bit: env.pin(READ_DATA.format(bit), "D") & ~identity_read(env) & env.ones
TARGETS["read_next_18"] = lambda env: env.pin(READ_DATA.format(18), "D")
