; ----------------------------------------------------------------------------
; clamp_bound_wrong.smt2
; Deliberately tight bounds that must fail
; ----------------------------------------------------------------------------

; Every check below must answer sat, which shows that the lemmas of the
; imaginary bound are tight and that the solver reads them.

(set-option :produce-models true)

(declare-fun p_re () Int)
(declare-fun p_im () Int)
(declare-fun q_re () Int)
(declare-fun q_im () Int)

(define-fun row_cross () Int (- (* p_re q_im) (* p_im q_re)))
(define-fun row_sum () Int (+ (* p_re p_re) (* p_im p_im) (* q_re q_re) (* q_im q_im)))

; The row bound one below its value
(echo "row_upper_tight")
(push)
(assert (not (<= (* 2 row_cross) (- row_sum 1))))
(check-sat)
(pop)

(declare-fun power_p (Int) Int)
(declare-fun power_q (Int) Int)
(declare-fun cross (Int) Int)
(declare-fun sigma_p () Int)
(declare-fun sigma_q () Int)

(define-fun row_ok ((r Int)) Bool
  (and (<= (* 2 (cross r)) (+ (power_p r) (power_q r)))
       (<= (* -2 (cross r)) (+ (power_p r) (power_q r)))
       (<= 0 (power_p r) 8388608)
       (<= 0 (power_q r) 8388608)))

(define-fun sum_p () Int (+ (power_p 0) (power_p 1) (power_p 2) (power_p 3)))
(define-fun sum_q () Int (+ (power_q 0) (power_q 1) (power_q 2) (power_q 3)))
(define-fun sum_cross () Int (+ (cross 0) (cross 1) (cross 2) (cross 3)))
(define-fun diag_p () Int (+ sum_p sigma_p))
(define-fun diag_q () Int (+ sum_q sigma_q))
(define-fun diag_max () Int (ite (>= diag_p diag_q) diag_p diag_q))

(assert (and (row_ok 0) (row_ok 1) (row_ok 2) (row_ok 3)))
(assert (<= 0 sigma_p 16777215))
(assert (<= 0 sigma_q 16777215))

; The four-row bound one below the larger diagonal
(echo "bound_upper_tight")
(push)
(assert (not (<= sum_cross (- diag_max 1))))
(check-sat)
(pop)

; The start value taken as 7 K
(echo "start_value_seven")
(push)
(assert (not (= (bvmul (_ bv7 27) (bvsub (_ bv4096 27) (_ bv8388608 27))) #b100000000001000000000000000)))
(check-sat)
(pop)
