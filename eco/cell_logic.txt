# ----------------------------------------------------------------------------
# cell_logic.txt: ECO 2 in spares and new cells, for each rail
# ----------------------------------------------------------------------------

# The gate form of 1_rtl.patch: gradient_seen takes return_seen only while
# the step of the slot (the tap or kernel step of the rail's next settings,
# chosen by prefetch_kernel) is not 15. %{...}, written without blanks, is
# evaluated for each rail r in "rails". Rail r's settings start at bit
# 52 - 13 r with freeze, then tap_step, kernel_step and leak.
#
# source NAME REGISTER PIN copies|exact: the net on a register's pin. With
#   "copies" a gate may take any copy of the net behind non-inverting
#   buffers, the one nearest to it. The flops have only QN, so the net on
#   prefetch_kernel's QN is the inverted value.
# gate NAME KIND INPUTS...: a spare of KIND drives the new net NAME, or a
#   new cell of MASTER for KIND new:MASTER.
# repeater NAME KIND INPUT LENGTH: a spare buffer halfway between its
#   input and the sink where they stand more than LENGTH um apart. A BUFx4
#   alone drove the 210 um of rail 0 at 1.2 GHz with a slew of 386 ps at
#   SS, over the limit of 320.
# sink NAME REGISTER PIN: the pin is taken off its net and put on NAME.
#
# The metal-only form (spare_logic.txt) made the step's 16 first gates of
# spare NAND2 cells, of which the core side holds 6 within 50 um at
# 1.2 GHz. Their branches, up to 100 um on the settings' next value nets,
# missed setup by 88 and 280 ps. Here each class's step is decoded by one
# new AND4 beside the settings registers, and spares do the rest.

rails 0 1 2 3

# ============================================================================
# Inputs
# ============================================================================

source  tap_0         u_core_side.settings[%{52-13*$r-4}]   D   copies
source  tap_1         u_core_side.settings[%{52-13*$r-3}]   D   copies
source  tap_2         u_core_side.settings[%{52-13*$r-2}]   D   copies
source  tap_3         u_core_side.settings[%{52-13*$r-1}]   D   copies
source  kernel_0      u_core_side.settings[%{52-13*$r-8}]   D   copies
source  kernel_1      u_core_side.settings[%{52-13*$r-7}]   D   copies
source  kernel_2      u_core_side.settings[%{52-13*$r-6}]   D   copies
source  kernel_3      u_core_side.settings[%{52-13*$r-5}]   D   copies
source  kernel_slot_n u_sweep.prefetch_kernel                   QN  copies
source  return_seen   u_engine_%{$r}.gradient_seen              D   exact

# ============================================================================
# Step of 15
# ============================================================================

gate    tap_held      new:AND4x2_ASAP7_75t_L  tap_0 tap_1 tap_2 tap_3
gate    kernel_held   new:AND4x2_ASAP7_75t_L  kernel_0 kernel_1 kernel_2 kernel_3
gate    kernel_slot   inv    kernel_slot_n
gate    held          ao22   kernel_slot kernel_held kernel_slot_n tap_held
gate    held_drive    buf    held
repeater held_far     buf    held_drive 150

# ============================================================================
# Seen flag
# ============================================================================

gate    return_seen_n inv    return_seen
gate    seen          nor2   return_seen_n held_far
sink    seen          u_engine_%{$r}.gradient_seen              D
