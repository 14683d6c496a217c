# Functions of revision C's registers that revision D connects to, for scripts/net_functions.py

import importlib.util
import pathlib

# Revision C's register names and decodes
_path = pathlib.Path(__file__).resolve().parent.parent / "eco3" / "nets.py"
_spec = importlib.util.spec_from_file_location("revision_c_nets", _path)
revision_c = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(revision_c)
ACCESS_STATE, AXI_STATE, ABORTED = revision_c.ACCESS_STATE, revision_c.AXI_STATE, revision_c.ABORTED
ADDRESS, READ_DATA, CORE_RESET = revision_c.ADDRESS, revision_c.READ_DATA, revision_c.CORE_RESET
register_access, identity_read = revision_c.register_access, revision_c.identity_read

SECOND = "u_reset_control.u_reset_sync.second$_DFF_P_"
CLUSTER_RESET = "u_reset_control.cluster_reset$_DFF_P_"
IDLE, RESPOND = 0, 5


# Exercise the engine's and slave's states, and the ID read, on part of the vectors
def BIAS(env, rng):
    access = revision_c.force_register_access(env, rng)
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
