{
  "files": ["eco/lsu/spa_lsu_wr_count_patch.v"]
}
