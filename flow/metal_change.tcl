# ==================================================================
# metal_change.tcl   Clip interrupt of release 2.2, as spare gates
# ==================================================================
# Nets of release 2.1 that the change joins, by name, each with the cell
# that must drive it there. The flip-flops of the spare groups have only
# QN, so the stored values keep the RTL's polarity and the gates take the
# complement.

set change_nets {
    clip_flag0_n         {_000407_ SDFHx1_ASAP7_75t_R}
    clip_flag1_n         {_000408_ SDFHx1_ASAP7_75t_R}
    clip_flag2_n         {_000409_ SDFHx1_ASAP7_75t_R}
    clip_flag3_n         {_000410_ SDFHx1_ASAP7_75t_L}
    core_reset           {net1688  BUFx3_ASAP7_75t_R}
    core_reset_n         {net1710  INVx5_ASAP7_75t_R}
    events_write         {_041811_ AND3x1_ASAP7_75t_R}
    strobe0              {net1095  INVx2_ASAP7_75t_R}
    strobe0_n            {_016983_ INVx2_ASAP7_75t_R}
    wdata6_n             {_000311_ SDFHx1_ASAP7_75t_R}
    irq_enable_write     {_041807_ AO21x1_ASAP7_75t_R}
    irq_enable_write_n   {_041808_ INVx1_ASAP7_75t_R}
    irq_none_345         {_017786_ OA332x1_ASAP7_75t_R}
    events_read_n        {_029298_ NAND2x1_ASAP7_75t_R}
    irq_enable_read_n    {_029297_ INVx1_ASAP7_75t_R}
    read6_zero           {_042090_ AND3x1_ASAP7_75t_R}
    read0                {_048262_ OR2x2_ASAP7_75t_R}
    id_read_n            {_029192_ NAND2x1_ASAP7_75t_R}
}

# Registers whose QN the nets above must be: a check that the names still
# mean what they meant when the change was written.
set change_net_drivers {
    clip_flag0_n  {u_cyclic_prefix.clip_flags_q[0]$_DFF_P_ QN}
    clip_flag1_n  {u_cyclic_prefix.clip_flags_q[1]$_DFF_P_ QN}
    clip_flag2_n  {u_cyclic_prefix.clip_flags_q[2]$_DFF_P_ QN}
    clip_flag3_n  {u_cyclic_prefix.clip_flags_q[3]$_DFF_P_ QN}
    wdata6_n      {u_axi_slave.req_wdata[6]$_DFFE_PP_ QN}
}

# ------------------------------------------------------------------
# Gates and flip-flops
# ------------------------------------------------------------------
# name, function, inputs as pin and source (a net above or a gate's
# name). Each output is a new net of the gate's name, but a flip-flop's
# QN stays on its scan net and gains loads.

set change_gates {
    clip_any01          NAND2 {A clip_flag0_n B clip_flag1_n}
    clip_any23          NAND2 {A clip_flag2_n B clip_flag3_n}
    clip_none           NOR2  {A clip_any01 B clip_any23}
    clip_event_next     NOR2  {A core_reset B clip_none}
    clip_event          DFF   {D clip_event_next}

    clip_clear_n        NAND2 {A events_write B strobe0}
    clip_clear          NOR2  {A clip_clear_n B wdata6_n}
    events_clip_hold    AOI22 {A1 clip_event A2 events_clip B1 clip_event B2 clip_clear}
    events_clip_next_n  NAND2 {A core_reset_n B events_clip_hold}
    events_clip_next    INV   {A events_clip_next_n}
    events_clip         DFF   {D events_clip_next}

    enable_clip_write   NOR2  {A irq_enable_write_n B strobe0_n}
    enable_clip_write_n NAND2 {A irq_enable_write B strobe0}
    enable_clip_select  OAI22 {A1 enable_clip_write A2 irq_enable_clip B1 enable_clip_write_n B2 wdata6_n}
    enable_clip_next_n  NAND2 {A core_reset_n B enable_clip_select}
    enable_clip_next    INV   {A enable_clip_next_n}
    irq_enable_clip     DFF   {D enable_clip_next}

    irq_clip_n          AOI22 {A1 irq_none_345 A2 events_clip B1 irq_none_345 B2 irq_enable_clip}
    irq_none_3456       INV   {A irq_clip_n}

    read6_clip          OAI22 {A1 events_read_n A2 events_clip B1 irq_enable_read_n B2 irq_enable_clip}
    read6_other         INV   {A read6_zero}
    read6_zero_new      NOR2  {A read6_clip B read6_other}

    read0_n             INV   {A read0}
    read0_new           NAND2 {A read0_n B id_read_n}
}

# The RTL register that each flip-flop holds
set change_registers {
    clip_event       u_cyclic_prefix.clip_event_q
    events_clip      u_lane_regs.events_q[6]
    irq_enable_clip  u_lane_regs.irq_enable_clip_q
}

# ------------------------------------------------------------------
# Pins of release 2.1 moved onto the new logic
# ------------------------------------------------------------------
# instance, pin, the net it leaves, the gate whose output it takes

set change_moves {
    _074654_ A2 irq_none_345 irq_none_3456
    _089902_ B  read6_zero   read6_zero_new
    _089903_ B2 read0        read0_new
}
