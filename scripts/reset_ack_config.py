"""Sign-off entries of release 1.6's register port, for the generators of
the delivered tops' configurations.

The core reset pin has a reset synchronizer on clk_reg besides the one on
clk_core, and the acknowledge is masked by it. The crossing entries name the
new synchronizer's stages and say where the done level and the core's reset
state meet; a fault that leaves the acknowledge unmasked is planted in the
configuration's copy of the sources.
"""

SYNCHRONISER_REASON = (
    'reason = "the four-phase request into clk_core, its done flag back into clk_reg, and the core\'s '
    'reset state into clk_reg, each through a three-stage synchronizer"')
SYNCHRONISER_REASON_NEW = (
    'reason = "the four-phase request into clk_core, its done flag back into clk_reg, and the core\'s '
    'reset state into clk_reg, each through a three-stage synchronizer. The done flag and the core\'s '
    'reset state cross apart and meet only at reg_ack, so a core reset that falls after done has risen '
    'can reach clk_reg after done does; reg_ack is therefore masked also by the core reset pin\'s own '
    'synchronizer on clk_reg (u_register_port.u_core_reset_reg), whose registered output falls at the '
    'first clk_reg edge after the pin falls and rises at the fourth after it rises, so the acknowledge '
    'cannot rise between the pin\'s fall and the core reset state\'s return to clk_reg"')
RESET_TO = ('to = ["u_core_reset.stage", "u_register_port.u_reg_reset.stage", '
            '"u_register_port.u_reg_reset_core.stage"]')
RESET_TO_NEW = ('to = ["u_core_reset.stage", "u_register_port.u_core_reset_reg.stage", '
                '"u_register_port.u_reg_reset.stage", "u_register_port.u_reg_reset_core.stage"]')
RESET_REASON = ('reason = "each reset pin reaches only the asynchronous clears of its three-stage reset '
                'synchronizers')
RESET_REASON_NEW = ('reason = "each reset pin reaches only the asynchronous clears of its three-stage reset '
                    'synchronizers, one on each clock')
SHIFT_OTHER_TO = 'to = ["u_core_reset.reset_logic_n"]'
SHIFT_OTHER_TO_NEW = 'to = ["u_core_reset.reset_logic_n", "u_register_port.u_core_reset_reg.reset_logic_n"]'
SHIFT_OTHER_REASON = 'test_mode takes the core reset pin past its synchronizer to the register behind it'
SHIFT_OTHER_REASON_NEW = 'test_mode takes the core reset pin past its two synchronizers to the registers behind them'
FUNC_OTHER_END = 'and every register they reset is cleared by one"'
FUNC_OTHER_END_NEW = (
    'and every register they reset is cleared by one. The register after the core reset\'s synchronizer '
    'on clk_reg (u_register_port.u_core_reset_reg.reset_logic_n) takes the edge the same way into clk_reg, '
    'where it only masks reg_ack; the crossing check finds this crossing into the clk_core register alone '
    'in this mode, and the shift entry lists both. When that capture resolves one clk_reg edge late, the '
    'mask falls one edge later, as for a reset that fell just after that edge, so an acknowledge rising at '
    'that edge may show for one cycle. The mask rises at the fourth clk_reg edge after the pin rises, at '
    'least 70 ns after the 40 ns minimum core reset fell, by when the core\'s reset state through '
    'u_core_ready_sync (at most four clk_reg edges after the core logic\'s reset, one or two clk_core cycles '
    'after the pin) is low as well and holds reg_ack low until the core is out of reset"')
FAULT = """# The acknowledge left unmasked by the core reset pin
[[fault]]
name = "ack_unmasked_in_core_reset"
build = "patch -s -p1 -d {source} < tests/faults/ack_unmasked_in_core_reset.patch"
fails = "bench"

"""


def mend(text, source, fail):
    """Entries of the mended register port, with its fault planted in source."""
    def once(text, old, new, count=1):
        if text.count(old) != count:
            fail(f"expected {count} of {old!r}, found {text.count(old)}")
        return text.replace(old, new)

    text = once(text, SYNCHRONISER_REASON, SYNCHRONISER_REASON_NEW)
    text = once(text, RESET_TO, RESET_TO_NEW, 2)
    text = once(text, RESET_REASON, RESET_REASON_NEW, 2)
    shift_start = text.index('modes = ["shift"]\nfrom = ["rst_core_n"]\nto = ["u_core_reset.reset_logic_n"]')
    head, tail = text[:shift_start], text[shift_start:]
    tail = once(tail, SHIFT_OTHER_TO, SHIFT_OTHER_TO_NEW)
    tail = once(tail, SHIFT_OTHER_REASON, SHIFT_OTHER_REASON_NEW)
    text = head + tail
    text = once(text, FUNC_OTHER_END, FUNC_OTHER_END_NEW)
    first_fault = text.index("[[fault]]")
    comment_start = text.rfind("\n\n", 0, first_fault) + 2
    return text[:comment_start] + FAULT.format(source=source) + text[comment_start:]
