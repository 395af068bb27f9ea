{
  "plusargs": [
    "+test=workload",
    "+test=unicast +seed=1",
    "+test=multicast +seed=2",
    "+test=drain,group_race",
    "+test=registers,arbiter",
    "+test=core_reset",
    "+test=mgmt_reset",
    "+test=parity,freelist,parity_successor,parity_heads +link_fault_edge=17000",
    "+test=exhaust",
    "+test=backtoback,limit",
    "+test=random +seed=3",
    "+test=groups +seed=4"
  ]
}
